# Bench cases

Every file here except this generator is written by `python3 tests/cases/generate.py`, which takes the
arithmetic and the pin-level rules from the model in model/. Run it again after a change to the model or to
RECIP_BITS in the shared package (now 16). The bench checks that the files match RECIP_BITS.

| run | fields | pixels | fill beats | last rt_de cycle |
|---|---|---|---|---|
| workload | 6 | 6144 | 7854 | 18426 |
| bypass | 4 | 512 | 2126 | 8700 |
| misses | 9 | 69890 | 7168 | 88412 |
| boundary | 6 | 1152 | 6144 | 13506 |
| apb | 46 | 2944 | bench | 97658 |
| resets | 48 | 3072 | bench | 101904 |
| range | 25 | 3538 | 21504 | 61301 |

Samples of each kind under the first set listed for every field, which is the reset set in the apb and resets runs (instances counted separately):

| run | far | hit | hit at a tile edge | u<0 | u=31+ | u>31 | v<0 | v=31+ | v>31 | w |
|---|---|---|---|---|---|---|---|---|---|---|
| workload | 0 | 22654 | 518 | 4 | 128 | 736 | 1010 | 38 | 6 | 0 |
| bypass | 0 | 2048 | 608 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| misses | 58515 | 12833 | 1462 | 57258 | 130 | 136903 | 7108 | 62 | 6239 | 512 |
| boundary | 0 | 3603 | 270 | 91 | 117 | 450 | 347 | 0 | 0 | 0 |
| apb | 0 | 11776 | 3496 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| resets | 0 | 12288 | 3648 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| range | 0 | 13732 | 285 | 220 | 19 | 29 | 85 | 26 | 41 | 0 |

The test-mode bench reads the test_mode files: 8 passes of a 32x32 raster in test mode, 3 fill beats before each, and the expected pixels from the test-mode read rule.
