Hand-off manifest
=================

This file is written by flow/handoff_manifest.py when ``make handoff`` has
read back every view, and is not edited by hand. The hand-off itself lies in
build/handoff and is not committed, so the checksums below tie each
delivered file to the commit and the databases that it was written from.
The notes *Babbitt-MBE integration* describe the files.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - fd5fcb10d41d (Repeatable builds record: wording)
   * - changed files
     - none
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - build/mbe_instant/8_final.odb, sha256 005050eb89ab6bc07a284fa7445b939ee69fa30bd67a2cbc227dcd93b5846053
   * - ``babbitt_mbe`` database
     - build/babbitt_mbe/8_final.odb, sha256 837cc7dbd27e72a152bc33b2c3b007da6bdc56441d954d97be91f3aba5d68104

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit b5f1d5e: setup_slack_ns 0.186484, hold_slack_ns 0.024089, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit b5f1d5e: setup_slack_ns 0.200259, hold_slack_ns 0.027057, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 87,288,940
     - ``cef6e388e10a41f5238616a1889bc8421bd448184f72d9cc16a017a5f0596da1``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 48,299
     - ``75f99b993316159db9066380ab76db72281668f99f7a1c4a9982f9a0e9411bb8``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,816,847
     - ``360cc409389cb9bd9fbb9f449fd01e5a5c664e2f8608d1e5c3428d250417a8fb``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 464,275
     - ``cc64cf8c6e46d0b97d996e9f96b4672634eddef121571609add1da129916fa37``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 38,119,326
     - ``5b00bea2afb0ddc9935e3d14b56c160065f06f1b819eba93da0dc2485da510e9``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 805,334
     - ``0913a1e0e6147034890a6917723ce5532a354b971d28f55701cb6ada8371bb3b``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 5,994,809
     - ``0831271d7df6f5c66a8227f6c5bc854afbb794a366cac90f427b3f79f2156117``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 805,912
     - ``360104350c6aad513adafd6ede56b76e7655095420d1f5bd82d21335a6062e19``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 464,136
     - ``b14d644f3f5adae995ccb26fe5675064a31a4967ef41d55a7815187017f49953``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 38,095,153
     - ``ad0dfd8758110fade5e9c8a6f0ef825ef77923d091c6cfe6cd70cded941ad671``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 464,210
     - ``09c3ac57e902fdf73803ecdc79dea4948371006e40775b7286f13117575720ab``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 38,104,786
     - ``23f25e9bf4b5713fdb92ac8e89949f320af6177ad349b6ea27e32163cf4b7467``
   * - ``integration.rst``
     - 32,045
     - ``3cbe55141cf4afa2fa02df22848cc74054eccf1855b2de440213899ca5ce1085``
   * - ``mbe_instant/mbe_instant.gds``
     - 36,238,850
     - ``a8e01303db9a56d6c5be5e61d41e50bc93529650d6a3b8bf249397864ec18275``
   * - ``mbe_instant/mbe_instant.lef``
     - 35,835
     - ``5b0bdcac5d87819810cb8210b2925d91d7380ddac875d772adb0edcd26a673e8``
   * - ``mbe_instant/mbe_instant.v``
     - 3,533,587
     - ``ac4078cf6e13e594de0f51a230959e9aba2a8b5ddd046181cb2d27f79e907eaf``
   * - ``mbe_instant/mbe_instant_fast.lib``
     - 317,183
     - ``bdf681bd5aa7023634a9eb5af5cb9c8680edafa09346e04223ba1caacdfda324``
   * - ``mbe_instant/mbe_instant_fast.spef``
     - 29,069,758
     - ``d612d5aa36e7a4bc9629cb9301529cdd1b12abacb7351a8ec2d4ffd0117468e3``
   * - ``mbe_instant/mbe_instant_func.sdc``
     - 88,549
     - ``33d8af3cac44b06f43fd3b65617e3fb968e8727bd02c6290d334d7b2d31ece43``
   * - ``mbe_instant/mbe_instant_pg.v``
     - 4,468,875
     - ``b5f90cb62570cad8ac8b10b1dee88f29e6d2f9e08d98eae3fdf409f4d6d056ee``
   * - ``mbe_instant/mbe_instant_shift.sdc``
     - 88,808
     - ``5693b3b2c785407fb36181fd9629211737c51615182e561563586ce63227a0be``
   * - ``mbe_instant/mbe_instant_slow.lib``
     - 317,183
     - ``5e0c1349d88cd4b1767497a15bd245ce9a4575fec3a8dd32022c782c060521aa``
   * - ``mbe_instant/mbe_instant_slow.spef``
     - 29,052,020
     - ``cb6c2d5526a27c7bd2f277939c0de91f578e7abf89c415f6968d2e96e371f3db``
   * - ``mbe_instant/mbe_instant_typ.lib``
     - 317,181
     - ``b4a377ea1b940601c2b4d1b37d08207007da8c1a43bf38f8521552ee4622c6cf``
   * - ``mbe_instant/mbe_instant_typ.spef``
     - 29,058,862
     - ``63794e4ff5c426c75a45529e7b4824382a66d8df2d731e7f93aa59b65d852440``
   * - ``rtl/ihp/mbe_cg.sv``
     - 310
     - ``38c81e499f6051d08bbabbf94f625ec8825f2f2cddcbb42923d49b1ed55e49b2``
   * - ``rtl/ihp/mbe_sram_2p.sv``
     - 2,034
     - ``c19aca1e001d349f67e0dbdae2f47bef86aeea7fe72cccbfd2ba8698e5f1fa84``
   * - ``rtl/sky130/mbe_cg.sv``
     - 325
     - ``194df1385af2f873dff5b3688c487de84324ff7b7692031f78dd93b433bbd9ca``
   * - ``rtl/sky130/mbe_sram_2p.sv``
     - 1,450
     - ``789c341568e3a033bb9987ef1148da07f7d7cf431af785ca9324f77d57ee98bc``
   * - ``sky130/babbitt_mbe_sky130.v``
     - 15,807,832
     - ``73b4337a42639693aa129bc84e8d3a68a2321815a33a7e427f778fce1f0fe1b7``
   * - ``sky130/sky130_gates.rst``
     - 11,411
     - ``c672e19896bc386c1b634ae9af3aed2a9cbdb35920f52b4af1145e0535ef300d``

Clocks
------

The earliest and latest clock paths are those that each timing view gives
from the clock pin to the registers. The SDC counts every port budget from
the mean arrival.

.. list-table::
   :header-rows: 1

   * - design
     - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - mean (ns)
   * - ``mbe_instant``
     - ``clk``
     - slow
     - 1.050
     - 2.668
     - 2.306
   * - ``mbe_instant``
     - ``clk``
     - typ
     - 0.656
     - 1.683
     - 1.464
   * - ``mbe_instant``
     - ``clk``
     - fast
     - 0.443
     - 1.134
     - 0.994
   * - ``babbitt_mbe``
     - ``clk``
     - slow
     - 1.748
     - 1.882
     - 4.166
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.129
     - 1.208
     - 2.662
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.797
     - 0.848
     - 1.850
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 1.995
     - 2.404
     - 2.262
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.284
     - 1.536
     - 1.442
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.893
     - 1.064
     - 0.992

Read-back
---------

flow/handoff_check.py read every view once. OpenSTA read each netlist with
its SPEF, its SDC and, at the top, the instance's Liberty, one mode and
corner a session, and its worst slack is compared with the sign-off run
within the record tolerance. KLayout read each LEF and GDS.

``mbe_instant``, against build/signoff/mbe_instant/report.json, verdict PASS, on the same database and constraints (sha256),
tolerance 0.145 ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - read back (ns)
     - sign-off (ns)
     - difference (ns)
   * - func
     - slow
     - setup
     - 0.1865
     - 0.1865
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1532
     - 0.1532
     - +0.0000
   * - func
     - typ
     - setup
     - 1.2493
     - 1.2500
     - -0.0007
   * - func
     - typ
     - hold
     - 0.0752
     - 0.0752
     - +0.0000
   * - func
     - fast
     - setup
     - 1.4849
     - 1.4845
     - +0.0003
   * - func
     - fast
     - hold
     - 0.0241
     - 0.0241
     - +0.0000
   * - shift
     - slow
     - setup
     - 17.8310
     - 17.8310
     - +0.0000
   * - shift
     - slow
     - hold
     - 0.1532
     - 0.1532
     - +0.0000
   * - shift
     - typ
     - setup
     - 20.1910
     - 20.1917
     - -0.0007
   * - shift
     - typ
     - hold
     - 0.0752
     - 0.0752
     - +0.0000
   * - shift
     - fast
     - setup
     - 21.5599
     - 21.5596
     - +0.0003
   * - shift
     - fast
     - hold
     - 0.0241
     - 0.0241
     - +0.0000

The timing view of ``mbe_instant`` against its netlist, port by port, with the
delivered constraints and every budget counted from the clock port. A view
may show up to 0.010 ns more slack than the netlist and up to 0.145 ns less:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port paths
     - beyond bounds
     - view slack above the netlist's
     - view slack below the netlist's
   * - func
     - slow
     - 412
     - 0
     - +0.0025 at ``smp_pix[14]`` (min)
     - -0.0023 at ``smp_valid`` (max)
   * - func
     - typ
     - 412
     - 0
     - +0.0023 at ``smp_miss`` (min)
     - -0.0026 at ``smp_miss`` (max)
   * - func
     - fast
     - 412
     - 0
     - +0.0022 at ``smp_miss`` (min)
     - -0.0025 at ``smp_miss`` (max)
   * - shift
     - slow
     - 414
     - 0
     - +0.0025 at ``smp_pix[14]`` (min)
     - -0.0023 at ``smp_valid`` (max)
   * - shift
     - typ
     - 414
     - 0
     - +0.0024 at ``smp_miss`` (min)
     - -0.0026 at ``smp_miss`` (max)
   * - shift
     - fast
     - 414
     - 0
     - +0.0022 at ``smp_miss`` (min)
     - -0.0025 at ``smp_miss`` (max)

KLayout read the LEF as a 1053.60 x 1572.48 um block with 211 pins (pin shapes by
edge: north 209) and the GDS with 237 cells and 211 pin
labels, of the same size.

``babbitt_mbe``, against build/signoff/babbitt_mbe/report.json, verdict PASS, on the same database and constraints (sha256),
tolerance 0.145 ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - read back (ns)
     - sign-off (ns)
     - difference (ns)
   * - func
     - slow
     - setup
     - 0.2003
     - 0.2003
     - -0.0000
   * - func
     - slow
     - hold
     - 0.1970
     - 0.1970
     - -0.0000
   * - func
     - typ
     - setup
     - 1.8480
     - 1.8490
     - -0.0010
   * - func
     - typ
     - hold
     - 0.0953
     - 0.0953
     - +0.0000
   * - func
     - fast
     - setup
     - 2.2586
     - 2.2592
     - -0.0006
   * - func
     - fast
     - hold
     - 0.0271
     - 0.0271
     - +0.0000
   * - shift
     - slow
     - setup
     - 1.9885
     - 1.9885
     - +0.0000
   * - shift
     - slow
     - hold
     - 0.1970
     - 0.1970
     - -0.0000
   * - shift
     - typ
     - setup
     - 4.0974
     - 4.0974
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.0953
     - 0.0953
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.3135
     - 5.3135
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0271
     - 0.0271
     - +0.0000

The timing view of ``babbitt_mbe`` against its netlist, port by port, with the
delivered constraints and every budget counted from the clock port. A view
may show up to 0.010 ns more slack than the netlist and up to 0.145 ns less:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port paths
     - beyond bounds
     - view slack above the netlist's
     - view slack below the netlist's
   * - func
     - slow
     - 544
     - 0
     - +0.0087 at ``scan_out[8]`` (min)
     - -0.0093 at ``fill_ready`` (max)
   * - func
     - typ
     - 544
     - 0
     - +0.0073 at ``px_data[2]`` (min)
     - -0.0080 at ``px_data[26]`` (max)
   * - func
     - fast
     - 544
     - 0
     - +0.0066 at ``scan_out[9]`` (min)
     - -0.0073 at ``scan_out[9]`` (max)
   * - shift
     - slow
     - 546
     - 2
     - +2.0749 at ``scan_en`` (max)
     - -0.0093 at ``scan_out[2]`` (max)
   * - shift
     - typ
     - 546
     - 2
     - +1.2302 at ``scan_en`` (max)
     - -0.0080 at ``px_data[26]`` (max)
   * - shift
     - fast
     - 546
     - 2
     - +0.7740 at ``scan_en`` (max)
     - -0.0072 at ``px_data[18]`` (max)

Not compared: ``apb_pready``, ``presetn``, ``rst_n``, whose
bound ignores clock latency, which a view cannot do.

KLayout read the LEF as a 4315.20 x 2158.38 um block with 281 pins (pin shapes by
edge: north 113, east 31, west 135) and the GDS with 240 cells and 281 pin
labels, of the same size.
The top's GDS places ``mbe_instant`` 4 times, with the outline,
cells and shapes of the instance GDS that the hand-off delivers.

The top's timing with the instance views against flat timing of the routed
top, on every path across the instance pins (flow/flat_timing.sh), with the
same bounds:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - paths
     - beyond bounds
     - views above flat
     - views below flat
   * - func
     - slow
     - 1585
     - 8
     - +0.0185 at ``u_inst2/_23397_/A0`` (hold)
     - -0.0081 at ``u_inst0/place13486/A`` (hold)
   * - func
     - typ
     - 1584
     - 1
     - +0.0142 at ``u_inst3/_23341_/A`` (setup)
     - -0.0162 at ``u_inst0/place13486/A`` (hold)
   * - func
     - fast
     - 1583
     - 31
     - +0.0192 at ``u_inst3/_23341_/A`` (setup)
     - -0.0141 at ``u_inst0/place13486/A`` (hold)
   * - shift
     - slow
     - 1585
     - 12
     - +1.0967 at ``u_inst0/pin_buffer_u_inst0_scan_en17632/X`` (setup)
     - -0.0081 at ``u_inst0/place13486/A`` (hold)
   * - shift
     - typ
     - 1584
     - 5
     - +0.5657 at ``u_inst0/pin_buffer_u_inst0_scan_en17632/X`` (setup)
     - -0.0162 at ``u_inst0/place13486/A`` (hold)
   * - shift
     - fast
     - 1583
     - 35
     - +0.2819 at ``u_inst0/pin_buffer_u_inst0_scan_en17632/X`` (setup)
     - -0.0141 at ``u_inst0/place13486/A`` (hold)

Each bad input below was made from a hand-off file by the check itself, and
must fail:

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - result
     - failed
   * - instance SDC, clk period 6.5 ns for 7.2727 ns
     - slack against sign-off
     - setup slack -0.5862 ns against 0.1865 ns
     - yes
   * - instance LEF without pin smp_valid
     - layout read-back
     - LEF: port smp_valid has no pin
     - yes
   * - instance GDS cut to half its length
     - layout read-back
     - GDS: build/handoff_work/check/bad_inputs/half.gds cannot be read: Unexpected end-of-file (position=18119422, record number=1808552, cell=mbe_instant), in file: build/handoff_work/check/bad_inputs/half.gds in Layout.read
     - yes

Listed misses, which signoff/pending carries under ``handoff_views``:

* babbitt_mbe shift slow: 2 of 546 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +2.075 ns at scan_en (max) and -0.009 ns at scan_out[2] (max)
* babbitt_mbe shift typ: 2 of 546 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +1.230 ns at scan_en (max) and -0.008 ns at px_data[26] (max)
* babbitt_mbe shift fast: 2 of 546 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.774 ns at scan_en (max) and -0.007 ns at px_data[18] (max)
* boundary func slow: 8 of 1585 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.019 ns (hold at _23397_/A0) and -0.008 ns (hold at place13486/A)
* boundary func typ: 1 of 1584 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.014 ns (setup at _23341_/A) and -0.016 ns (hold at place13486/A)
* boundary func fast: 31 of 1583 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.019 ns (setup at _23341_/A) and -0.014 ns (hold at place13486/A)
* boundary shift slow: 12 of 1585 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +1.097 ns (setup at pin_buffer_u_inst0_scan_en17632/X) and -0.008 ns (hold at place13486/A)
* boundary shift typ: 5 of 1584 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.566 ns (setup at pin_buffer_u_inst0_scan_en17632/X) and -0.016 ns (hold at place13486/A)
* boundary shift fast: 35 of 1583 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.282 ns (setup at pin_buffer_u_inst0_scan_en17632/X) and -0.014 ns (hold at place13486/A)
