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
     - 4cdce2ba47da (Release 1.4: README, integration notes, run record and pending row with the figures of builds A and B)
   * - changed files
     - none
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - build/mbe_instant/8_final.odb, sha256 99bdf2e674e5eafaba4ea8b779241b2511bc873301c25bd7ad1b54196e856e1b
   * - ``babbitt_mbe`` database
     - build/babbitt_mbe/8_final.odb, sha256 e80a435edc3ac0b9424207b35dfe68fc272110ffdbeb1fd8cabf8b6e77bc04fd

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit 27a7ecd: setup_slack_ns 0.093325, hold_slack_ns 0.040864, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit 27a7ecd: setup_slack_ns 0.231398, hold_slack_ns 0.040362, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 87,066,570
     - ``d4284e09eaee24bf080bc262d0bf8d26acfa70ed6a8fe7c005f65c922c79ee8b``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 48,299
     - ``1d6c8b9b1bd57bb9951d36d49a8d4d56d65b60efb860d36bd9937dd1f8fecd4a``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,603,954
     - ``67fddda15d0ff548f2baf8f08c7d028f8eae5df2f51fae5042c7531ea1f8c3dd``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 468,511
     - ``92eefd18a63fdc3e2da985b61c8ca541cdfcf966d5cf1b5ea2aba2ffd270c2af``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 38,233,727
     - ``af8f7239da92a13b49645ea96b9f1399ee2c614537cdf3a1c6eba0a49881d6b1``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 815,832
     - ``5548b617c929690d4f5ceaebe71534eee25c2a957d53b615433be55d6fba99d4``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 5,697,616
     - ``8270fb3f994e6514626ce88e6534fc440557d9010eceb5d9d41893e4d223de2c``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 816,412
     - ``70729684d25bf917686972664d2c6bf4819cef14e79b9f8b0de5393b24ebba0e``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 468,385
     - ``92a3a7ca0427dfb9f7bf236905648e1279518faa7a358ecd00bf9e3c936b7560``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 38,209,063
     - ``fc2fdde2eadd11a2c8cfa54ebab61b9f864f1a639538ca40945a2460e708ff7f``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 468,421
     - ``7f5ce3dba56fbf4d055ad3a3783e52b01180f600609998ffc40460acd52f0af4``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 38,219,662
     - ``81c789fddfc898bf13d114a71d43ed04d38cece2e27b9d65d451bf3c46627f62``
   * - ``integration.rst``
     - 36,798
     - ``be1c2e8a325fff50e35f468ddef899ea2358c26bc4211c6aae6af5164bcb7712``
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
     - 16,246,480
     - ``fa115b0f00f3a368948d4ce8b6f7aefab73168203d332b49c00a92d277fdccaf``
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
     - 2.005
     - 2.218
     - 4.633
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.292
     - 1.422
     - 2.960
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.912
     - 0.997
     - 2.057
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 2.020
     - 2.361
     - 2.299
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.300
     - 1.510
     - 1.464
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.903
     - 1.047
     - 1.004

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
     - 0.2314
     - 0.2314
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1871
     - 0.1871
     - +0.0000
   * - func
     - typ
     - setup
     - 1.6753
     - 1.6738
     - +0.0015
   * - func
     - typ
     - hold
     - 0.0996
     - 0.0996
     - +0.0000
   * - func
     - fast
     - setup
     - 2.1675
     - 2.1692
     - -0.0016
   * - func
     - fast
     - hold
     - 0.0404
     - 0.0404
     - +0.0000
   * - shift
     - slow
     - setup
     - 2.0281
     - 2.0281
     - -0.0000
   * - shift
     - slow
     - hold
     - 0.1871
     - 0.1871
     - +0.0000
   * - shift
     - typ
     - setup
     - 4.2596
     - 4.2596
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.0995
     - 0.0995
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.4263
     - 5.4263
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0404
     - 0.0404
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
     - 179
     - +0.0111 at ``scan_out[8]`` (min)
     - -0.0122 at ``apb_pwdata[6]`` (max)
   * - func
     - typ
     - 544
     - 0
     - +0.0090 at ``px_data[21]`` (min)
     - -0.0099 at ``px_data[12]`` (max)
   * - func
     - fast
     - 544
     - 0
     - +0.0082 at ``scan_out[10]`` (min)
     - -0.0091 at ``scan_out[10]`` (max)
   * - shift
     - slow
     - 546
     - 181
     - +0.0111 at ``scan_out[8]`` (min)
     - -0.0122 at ``apb_pwdata[6]`` (max)
   * - shift
     - typ
     - 546
     - 0
     - +0.0090 at ``scan_out[9]`` (min)
     - -0.0098 at ``px_data[7]`` (max)
   * - shift
     - fast
     - 546
     - 0
     - +0.0082 at ``px_data[0]`` (min)
     - -0.0090 at ``px_data[0]`` (max)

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
     - 1634
     - 0
     - +0.0080 at ``u_inst3/u_mbist_cdc.fail_return[12]$_DFF_P_/D`` (hold)
     - -0.0098 at ``u_inst3/u_mbist_cdc.fail_return[12]$_DFF_P_/D`` (setup)
   * - func
     - typ
     - 1634
     - 1
     - +0.0102 at ``u_inst3/_23353_/A`` (setup)
     - -0.0095 at ``u_inst3/_23346_/A1`` (hold)
   * - func
     - fast
     - 1633
     - 50
     - +0.0189 at ``u_inst3/_23345_/A`` (setup)
     - -0.0071 at ``u_inst1/_23435_/A0`` (hold)
   * - shift
     - slow
     - 1634
     - 4
     - +0.0080 at ``u_inst3/u_mbist_cdc.fail_return[12]$_DFF_P_/D`` (hold)
     - -1.1077 at ``u_inst0/pin_buffer_u_inst0_scan_en17880/X`` (setup)
   * - shift
     - typ
     - 1634
     - 5
     - +0.0102 at ``u_inst3/_23353_/A`` (setup)
     - -0.6863 at ``u_inst1/pin_buffer_u_inst1_scan_en18055/X`` (setup)
   * - shift
     - fast
     - 1633
     - 56
     - +0.0189 at ``u_inst3/_23345_/A`` (setup)
     - -0.4586 at ``u_inst1/pin_buffer_u_inst1_scan_en18055/X`` (setup)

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
* babbitt_mbe func slow: 179 of 544 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.011 ns at scan_out[8] (min) and -0.012 ns at apb_pwdata[6] (max)
* babbitt_mbe shift slow: 181 of 546 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.011 ns at scan_out[8] (min) and -0.012 ns at apb_pwdata[6] (max)
* boundary func typ: 1 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.010 ns (setup at _23353_/A) and -0.009 ns (hold at _23346_/A1)
* boundary func fast: 50 of 1633 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.019 ns (setup at _23345_/A) and -0.007 ns (hold at _23435_/A0)
* boundary shift slow: 4 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.008 ns (hold at u_mbist_cdc.fail_return[12]$_DFF_P_/D) and -1.108 ns (setup at pin_buffer_u_inst0_scan_en17880/X)
* boundary shift typ: 5 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.010 ns (setup at _23353_/A) and -0.686 ns (setup at pin_buffer_u_inst1_scan_en18055/X)
* boundary shift fast: 56 of 1633 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.019 ns (setup at _23345_/A) and -0.459 ns (setup at pin_buffer_u_inst1_scan_en18055/X)
