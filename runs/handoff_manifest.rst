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
     - a09d52611d1d (Hand-off read-back accepts STA-1551 on the banks' BIST_EN pins alone, which the SDC bounds without a Liberty check and the timer still times; the top's release run waits for the instance's sign-off run in one make)
   * - changed files
     - none
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - build/mbe_instant/8_final.odb, sha256 99bdf2e674e5eafaba4ea8b779241b2511bc873301c25bd7ad1b54196e856e1b
   * - ``babbitt_mbe`` database
     - build/babbitt_mbe/8_final.odb, sha256 39e5c9f23dd418dbcbe973c80c58561f0c47deab12f4cd96ccd2fab42842870e

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit a8373a2: setup_slack_ns 0.093325, hold_slack_ns 0.040864, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit a8373a2: setup_slack_ns 0.229577, hold_slack_ns 0.03653, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 87,545,550
     - ``956e9bff96813fdcfb8f6aa1bb0103da1f7194b7e2a788ed1209594604a08352``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 48,297
     - ``cff812c613557a0d7cedfbd4bbf509ad592eacf3be41b601850d10cdf57e937e``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,691,585
     - ``7bc66e82b0f95772841efc86b4bf79883aec589f9e81b2d36ef9d08b0b791d72``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 468,543
     - ``104bd722187378825168d8494e87c6264c0676f4efedab10d4df636a5777f621``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 38,888,135
     - ``791b34d30ab7e17a5e64677f8ae4a1bbf056f8b192b9d173d852f3f325307d69``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 814,844
     - ``d4c94b9d73ee88883e328204938911ed9210630cb145e45e50eb24a3bb954448``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 5,819,627
     - ``ac4572ea6e073100d7cabc720e60411fade2f8445bce4f91506b29b27d0f8746``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 815,418
     - ``925e9e42ce5f1292ab7d8d6d286824684eb56610dc6773cab8a37c27af36ad57``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 468,482
     - ``49bca6257f80a379286b1bd4363dbb01815859dc5d20e6498c9afc5972081cf1``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 38,862,980
     - ``bbfa5239b8806d62c636c1740a80029bcbe998e45b214da2e6b12bd4ec0d55b7``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 468,646
     - ``10f52bb0404a9b8312e31a1ab0e432ddfa7beb11045f09ed015ab131103336e9``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 38,873,430
     - ``6407a741835fceafc1cc176fe0cac6c89f88e9b3bfd41369df539b7a1256958a``
   * - ``integration.rst``
     - 35,932
     - ``a16eac62af1c450b273e2d09908bb8cbb8d284da195676cc20d4e4850ac1113b``
   * - ``mbe_instant/mbe_instant.gds``
     - 36,157,224
     - ``6896938ef5fc043e9e3ab348f7e4fa632b16a538c6f328244e8c8a3c1e96495d``
   * - ``mbe_instant/mbe_instant.lef``
     - 36,776
     - ``bd4050a41e11de63dd0cc75ddccf8e6668ed99ad6a49cbb7cc64f22cab5ff77a``
   * - ``mbe_instant/mbe_instant.v``
     - 3,428,938
     - ``01c6f33e5d6467bdce3bfeef58e9e4f4064ac42f02cd58b9994dc318c82c1815``
   * - ``mbe_instant/mbe_instant_fast.lib``
     - 332,000
     - ``ba29e7488579e19d9d44e6af3b6519305d4311ce23e5f904aef3d0c5d8509717``
   * - ``mbe_instant/mbe_instant_fast.spef``
     - 28,824,746
     - ``f58206744ac6c2ec9427bb1b1708c093eaf42f77c7f06063bcd90d6176e10588``
   * - ``mbe_instant/mbe_instant_func.sdc``
     - 90,599
     - ``997604b10c67b9c04c59b13ee57645eec2a50fb73647f692fb17e1d2f1137437``
   * - ``mbe_instant/mbe_instant_pg.v``
     - 4,319,526
     - ``28bca17f0b0bc5f85cb1588d545e7e65c122f1d1de0c2a9f17e6619e706392ee``
   * - ``mbe_instant/mbe_instant_shift.sdc``
     - 90,853
     - ``7c0c97c7dff3f1085bf26c8947e8d5c57aa70ca53ce8d4070948ab35b9cb2656``
   * - ``mbe_instant/mbe_instant_slow.lib``
     - 332,009
     - ``721dedebf94fb4cd8fa22442437bdaafeb9ded3d9da159711a1cd3ecc073ac8a``
   * - ``mbe_instant/mbe_instant_slow.spef``
     - 28,808,050
     - ``c367441cd1a3f04d2ee916b47527594b12db88db32459b057953859d1f401529``
   * - ``mbe_instant/mbe_instant_typ.lib``
     - 332,001
     - ``b0506117ad77b470ceeead061c8a3caffedb111edad0d197504b630ae912b817``
   * - ``mbe_instant/mbe_instant_typ.spef``
     - 28,814,266
     - ``8ffb5981c9c1a0a36ca9488dce59ef610b77dfb35c8f97a7ce9559d58cb3223a``
   * - ``rtl/ihp/mbe_cg.sv``
     - 310
     - ``38c81e499f6051d08bbabbf94f625ec8825f2f2cddcbb42923d49b1ed55e49b2``
   * - ``rtl/ihp/mbe_sram_2p.sv``
     - 4,661
     - ``f284a0e8cafeeb07df1c1bc496d4484cbcc80378db9ac467cfe22ae51bf050b8``
   * - ``rtl/sky130/mbe_cg.sv``
     - 325
     - ``194df1385af2f873dff5b3688c487de84324ff7b7692031f78dd93b433bbd9ca``
   * - ``rtl/sky130/mbe_sram_2p.sv``
     - 4,489
     - ``d896b2d0cc1d67106df48c76df584c215e3cb2eda5323b76cb50755b420da21a``
   * - ``sky130/babbitt_mbe_sky130.v``
     - 16,295,272
     - ``3d2193a88a723b132a0821e41774376e7176817717275fe715eb7949e226f344``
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
     - 1.056
     - 2.897
     - 2.402
   * - ``mbe_instant``
     - ``clk``
     - typ
     - 0.659
     - 1.825
     - 1.522
   * - ``mbe_instant``
     - ``clk``
     - fast
     - 0.445
     - 1.244
     - 1.035
   * - ``babbitt_mbe``
     - ``clk``
     - slow
     - 2.067
     - 2.185
     - 4.590
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.331
     - 1.402
     - 2.932
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.936
     - 0.985
     - 2.038
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 2.155
     - 2.486
     - 2.445
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.389
     - 1.593
     - 1.558
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.964
     - 1.105
     - 1.071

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
     - 0.0933
     - 0.0933
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1717
     - 0.1717
     - +0.0000
   * - func
     - typ
     - setup
     - 0.9275
     - 0.9291
     - -0.0017
   * - func
     - typ
     - hold
     - 0.0947
     - 0.0947
     - +0.0000
   * - func
     - fast
     - setup
     - 1.2814
     - 1.2836
     - -0.0022
   * - func
     - fast
     - hold
     - 0.0409
     - 0.0409
     - +0.0000
   * - shift
     - slow
     - setup
     - 16.9677
     - 16.9659
     - +0.0018
   * - shift
     - slow
     - hold
     - 0.1717
     - 0.1717
     - +0.0000
   * - shift
     - typ
     - setup
     - 19.6965
     - 19.6982
     - -0.0017
   * - shift
     - typ
     - hold
     - 0.0946
     - 0.0946
     - +0.0000
   * - shift
     - fast
     - setup
     - 21.2560
     - 21.2582
     - -0.0022
   * - shift
     - fast
     - hold
     - 0.0409
     - 0.0409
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
     - 424
     - 0
     - +0.0028 at ``smp_pix[21]`` (min)
     - -0.0028 at ``scan_out[0]`` (max)
   * - func
     - typ
     - 424
     - 0
     - +0.0020 at ``mt_fail[3]`` (min)
     - -0.0022 at ``mt_fail[3]`` (max)
   * - func
     - fast
     - 424
     - 0
     - +0.0014 at ``smp_pix[6]`` (min)
     - -0.0016 at ``smp_pix[14]`` (max)
   * - shift
     - slow
     - 426
     - 1
     - +0.0028 at ``smp_pix[21]`` (min)
     - -1.1068 at ``scan_en`` (max)
   * - shift
     - typ
     - 426
     - 1
     - +0.0020 at ``smp_miss`` (min)
     - -0.6862 at ``scan_en`` (max)
   * - shift
     - fast
     - 426
     - 1
     - +0.0015 at ``smp_pix[6]`` (min)
     - -0.4586 at ``scan_en`` (max)

KLayout read the LEF as a 1053.60 x 1572.48 um block with 217 pins (pin shapes by
edge: north 215) and the GDS with 236 cells and 217 pin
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
     - 0.2296
     - 0.2296
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1900
     - 0.1900
     - +0.0000
   * - func
     - typ
     - setup
     - 1.7625
     - 1.7628
     - -0.0003
   * - func
     - typ
     - hold
     - 0.1000
     - 0.1000
     - +0.0000
   * - func
     - fast
     - setup
     - 2.2093
     - 2.2080
     - +0.0012
   * - func
     - fast
     - hold
     - 0.0359
     - 0.0365
     - -0.0006
   * - shift
     - slow
     - setup
     - 2.1074
     - 2.1074
     - -0.0000
   * - shift
     - slow
     - hold
     - 0.1900
     - 0.1900
     - +0.0000
   * - shift
     - typ
     - setup
     - 4.2258
     - 4.2258
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.1000
     - 0.1000
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.3908
     - 5.3908
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0359
     - 0.0365
     - -0.0006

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
     - 186
     - +0.0118 at ``scan_out[9]`` (min)
     - -0.0129 at ``px_data[26]`` (max)
   * - func
     - typ
     - 544
     - 0
     - +0.0096 at ``px_data[23]`` (min)
     - -0.0106 at ``scan_out[10]`` (max)
   * - func
     - fast
     - 544
     - 0
     - +0.0089 at ``scan_out[8]`` (min)
     - -0.0099 at ``px_data[19]`` (max)
   * - shift
     - slow
     - 546
     - 187
     - +0.0118 at ``scan_out[9]`` (min)
     - -0.0129 at ``px_data[10]`` (max)
   * - shift
     - typ
     - 546
     - 0
     - +0.0096 at ``px_valid`` (min)
     - -0.0105 at ``px_data[12]`` (max)
   * - shift
     - fast
     - 546
     - 0
     - +0.0089 at ``px_data[11]`` (min)
     - -0.0098 at ``px_data[13]`` (max)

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
     - 1631
     - 1
     - +0.7557 at ``u_inst0/wire18842/A`` (hold)
     - -0.0098 at ``u_inst0/u_mbist_cdc.fail_return[0]$_DFF_P_/D`` (setup)
   * - func
     - typ
     - 1630
     - 4
     - +0.4653 at ``u_inst0/wire18842/A`` (hold)
     - -0.0094 at ``u_inst1/_23640_/A0`` (hold)
   * - func
     - fast
     - 1630
     - 37
     - +0.0208 at ``u_inst3/_23549_/A`` (setup)
     - -0.0079 at ``u_inst1/_23640_/A0`` (hold)
   * - shift
     - slow
     - 1631
     - 4
     - +0.0083 at ``u_inst3/_23557_/A`` (setup)
     - -1.1078 at ``u_inst2/pin_buffer_u_inst2_scan_en18172/X`` (setup)
   * - shift
     - typ
     - 1629
     - 7
     - +0.0176 at ``u_inst3/_23549_/A`` (setup)
     - -0.6864 at ``u_inst2/pin_buffer_u_inst2_scan_en18172/X`` (setup)
   * - shift
     - fast
     - 1630
     - 43
     - +0.0208 at ``u_inst3/_23549_/A`` (setup)
     - -0.4586 at ``u_inst1/pin_buffer_u_inst1_scan_en17997/X`` (setup)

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
     - setup slack -0.6794 ns against 0.0933 ns
     - yes
   * - instance LEF without pin smp_valid
     - layout read-back
     - LEF: port smp_valid has no pin
     - yes
   * - instance GDS cut to half its length
     - layout read-back
     - GDS: build/handoff_work/check/bad_inputs/half.gds cannot be read: Unexpected end-of-file (position=18078612, record number=1811400, cell=mbe_instant), in file: build/handoff_work/check/bad_inputs/half.gds in Layout.read
     - yes

Listed misses, which signoff/pending carries under ``handoff_views``:

* mbe_instant shift slow: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.003 ns at smp_pix[21] (min) and -1.107 ns at scan_en (max)
* mbe_instant shift typ: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.002 ns at smp_miss (min) and -0.686 ns at scan_en (max)
* mbe_instant shift fast: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.001 ns at smp_pix[6] (min) and -0.459 ns at scan_en (max)
* babbitt_mbe func slow: 186 of 544 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.012 ns at scan_out[9] (min) and -0.013 ns at px_data[26] (max)
* babbitt_mbe shift slow: 187 of 546 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.012 ns at scan_out[9] (min) and -0.013 ns at px_data[10] (max)
* boundary func slow: 1 of 1631 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.756 ns (hold at wire18842/A) and -0.010 ns (setup at u_mbist_cdc.fail_return[0]$_DFF_P_/D)
* boundary func typ: 4 of 1630 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.465 ns (hold at wire18842/A) and -0.009 ns (hold at _23640_/A0)
* boundary func fast: 37 of 1630 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.021 ns (setup at _23549_/A) and -0.008 ns (hold at _23640_/A0)
* boundary shift slow: 4 of 1631 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.008 ns (setup at _23557_/A) and -1.108 ns (setup at pin_buffer_u_inst2_scan_en18172/X)
* boundary shift typ: 7 of 1629 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.018 ns (setup at _23549_/A) and -0.686 ns (setup at pin_buffer_u_inst2_scan_en18172/X)
* boundary shift fast: 43 of 1630 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.021 ns (setup at _23549_/A) and -0.459 ns (setup at pin_buffer_u_inst1_scan_en17997/X)
