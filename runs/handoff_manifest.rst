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
     - c9103408c270 (Integration notes: present release 1.6, the top with the mended W1C of the miss flags, signed off at both levels)
   * - changed files
     - none
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - build/mbe_instant/8_final.odb, sha256 00fcbf053ea734ad363d77c7ac1a6ac596209db21a3ea7db948d104f9b1b49e8
   * - ``babbitt_mbe`` database
     - build/babbitt_mbe/8_final.odb, sha256 6d4e13796eea32cf286bea9bbc55dcfc34da3ad8d2f4b44a67e4e92a51ecc0c7

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit f602182: setup_slack_ns 0.048571, hold_slack_ns 0.039501, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit f602182: setup_slack_ns 0.403188, hold_slack_ns 0.037711, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 87,580,188
     - ``ffd6b56047f6088bf6458101e6ac6ed04289f06831e56a3044293e7c32c3eab2``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 48,297
     - ``8a6f1d6df06ad3f9679f7ac3dd37533f3340d98a48c35144ca9a207c5d329939``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,641,035
     - ``0e6060cc2c96fbdd68f925db711c7fb7650ff645b603e3d6b15f02f452e69b70``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 468,676
     - ``6f324fa22cd449cd81e0e3912fad73c1403b9e552eaf2a0746e4c14aec73f36d``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 38,476,267
     - ``a041ec72a360e04d2cd46bb0aadf249fe107c4d803634c3ba66024512c8c27e9``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 816,244
     - ``0359165092840ddb36ccc0964145c8a1d74a204d2f4658de98be52ac249d4c02``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 5,751,287
     - ``a785be1f2eb238d515e40296a14f5fdc082fc2dc69e6a897e16cbebd59f03f78``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 816,824
     - ``44e7ba9557e8d027a3b6871e0408ac27833152ba9d63b8fa4ceed13b9b81c0c9``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 468,541
     - ``f79832b94db67f1803d7b3e73e0e76a7720d6da88af9ff7415734f9993975bb9``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 38,451,992
     - ``8e6c89998e7f198ebd1783b59066de0559bb4f019984e4a2a90cb8f0d957be87``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 468,585
     - ``ae06fdc71e7e5e5b20c1ab19b832a82997994c158a4fdddc3d0bc44693643628``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 38,461,861
     - ``23649246c2bdf994daf71a3c2b8444f07ba6be2abee6ee57ef9ea79d8dbb778e``
   * - ``integration.rst``
     - 36,516
     - ``cea079744404c6174a94434d6a343ce618ec9029ef5568ce3a84951ccd94984b``
   * - ``mbe_instant/mbe_instant.gds``
     - 36,351,512
     - ``8fcf4cd404c7c731e6bc6536d0aae63dd26a7749cb49bce207482d6ea3b79d6a``
   * - ``mbe_instant/mbe_instant.lef``
     - 36,776
     - ``bd4050a41e11de63dd0cc75ddccf8e6668ed99ad6a49cbb7cc64f22cab5ff77a``
   * - ``mbe_instant/mbe_instant.v``
     - 3,462,767
     - ``e6fcff060e2c4c4d4d8804f125a72b04479cf9553bed5fb697ee303a4e34d2e9``
   * - ``mbe_instant/mbe_instant_fast.lib``
     - 332,000
     - ``73036851571878667196b01a5ef0ed59c8f20f4e31396806325bdc59d1bfc217``
   * - ``mbe_instant/mbe_instant_fast.spef``
     - 28,971,158
     - ``2d0b27f7ed279b9e5d035f60eca00a1a65c26bcec2156d9941e666a527068b4c``
   * - ``mbe_instant/mbe_instant_func.sdc``
     - 93,567
     - ``c9fe330d3319fe80b04486e47a1afb279e0302b8e93db071545e2a2614d2b3a9``
   * - ``mbe_instant/mbe_instant_pg.v``
     - 4,370,035
     - ``b6df625d934e74e4161cf4c42c73a3d248837c939a4b534bfebe8382243a65d0``
   * - ``mbe_instant/mbe_instant_shift.sdc``
     - 93,835
     - ``0bbd131089a343c1d43b37185a751fb7bb94ed27dbdc126af57c0faa940e12ab``
   * - ``mbe_instant/mbe_instant_slow.lib``
     - 332,017
     - ``9792ab987cfdaa546806dfe546a4e0e25d3b1e4aabd86f37716605059e50d0c6``
   * - ``mbe_instant/mbe_instant_slow.spef``
     - 28,954,725
     - ``84890da9de9c4fcde3afdb0b7eab76d9bcb5c9589206f299d658272e0c69e1b0``
   * - ``mbe_instant/mbe_instant_typ.lib``
     - 332,007
     - ``8b45bd3860f89fa30b61da6d5d3b57e720f1c128423fbf02eb03c3c5b1371bbb``
   * - ``mbe_instant/mbe_instant_typ.spef``
     - 28,960,360
     - ``9887475dce5c9b9bf8f1e3857c392acb8570da87230d98bf52b218bca6a3bb6c``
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
     - 16,212,054
     - ``5584eb04371b719e354f8c11f0d3b4b2e89b682112a72aaef8c6a4b88c63dae2``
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
     - 1.064
     - 2.891
     - 2.396
   * - ``mbe_instant``
     - ``clk``
     - typ
     - 0.665
     - 1.821
     - 1.518
   * - ``mbe_instant``
     - ``clk``
     - fast
     - 0.449
     - 1.241
     - 1.033
   * - ``babbitt_mbe``
     - ``clk``
     - slow
     - 2.115
     - 2.168
     - 4.623
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.357
     - 1.389
     - 2.954
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.948
     - 0.972
     - 2.055
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 2.122
     - 2.409
     - 2.400
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.364
     - 1.543
     - 1.529
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.946
     - 1.073
     - 1.052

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
     - 0.0486
     - 0.0486
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1983
     - 0.1983
     - +0.0000
   * - func
     - typ
     - setup
     - 0.9405
     - 0.9411
     - -0.0005
   * - func
     - typ
     - hold
     - 0.1097
     - 0.1097
     - +0.0000
   * - func
     - fast
     - setup
     - 1.2933
     - 1.2929
     - +0.0004
   * - func
     - fast
     - hold
     - 0.0395
     - 0.0395
     - +0.0000
   * - shift
     - slow
     - setup
     - 16.7385
     - 16.7383
     - +0.0002
   * - shift
     - slow
     - hold
     - 0.1983
     - 0.1983
     - +0.0000
   * - shift
     - typ
     - setup
     - 19.5741
     - 19.5746
     - -0.0005
   * - shift
     - typ
     - hold
     - 0.1096
     - 0.1096
     - +0.0000
   * - shift
     - fast
     - setup
     - 21.1934
     - 21.1930
     - +0.0004
   * - shift
     - fast
     - hold
     - 0.0395
     - 0.0395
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
     - -0.0029 at ``mt_fail[2]`` (max)
   * - func
     - typ
     - 424
     - 0
     - +0.0018 at ``mt_fail[3]`` (min)
     - -0.0020 at ``mt_fail[2]`` (max)
   * - func
     - fast
     - 424
     - 0
     - +0.0014 at ``smp_pix[8]`` (min)
     - -0.0016 at ``smp_pix[6]`` (max)
   * - shift
     - slow
     - 426
     - 1
     - +0.0028 at ``smp_pix[21]`` (min)
     - -1.6011 at ``scan_en`` (max)
   * - shift
     - typ
     - 426
     - 1
     - +0.0019 at ``smp_valid`` (min)
     - -0.9734 at ``scan_en`` (max)
   * - shift
     - fast
     - 426
     - 1
     - +0.0014 at ``smp_pix[8]`` (min)
     - -0.6304 at ``scan_en`` (max)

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
     - 0.4032
     - 0.4032
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1957
     - 0.1957
     - +0.0000
   * - func
     - typ
     - setup
     - 1.6725
     - 1.6732
     - -0.0007
   * - func
     - typ
     - hold
     - 0.1014
     - 0.1014
     - +0.0000
   * - func
     - fast
     - setup
     - 2.1475
     - 2.1467
     - +0.0008
   * - func
     - fast
     - hold
     - 0.0377
     - 0.0377
     - +0.0000
   * - shift
     - slow
     - setup
     - 1.9364
     - 1.9364
     - +0.0000
   * - shift
     - slow
     - hold
     - 0.1957
     - 0.1957
     - +0.0000
   * - shift
     - typ
     - setup
     - 4.0700
     - 4.0700
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.1013
     - 0.1013
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.2968
     - 5.2968
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0377
     - 0.0377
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
     - +0.0099 at ``scan_out[10]`` (min)
     - -0.0108 at ``px_data[17]`` (max)
   * - func
     - typ
     - 544
     - 0
     - +0.0080 at ``px_data[21]`` (min)
     - -0.0088 at ``scan_out[8]`` (max)
   * - func
     - fast
     - 544
     - 0
     - +0.0075 at ``scan_out[9]`` (min)
     - -0.0084 at ``fill_ready`` (max)
   * - shift
     - slow
     - 546
     - 0
     - +0.0099 at ``scan_out[10]`` (min)
     - -0.0108 at ``px_data[22]`` (max)
   * - shift
     - typ
     - 546
     - 0
     - +0.0080 at ``fill_ready`` (min)
     - -0.0087 at ``px_data[0]`` (max)
   * - shift
     - fast
     - 546
     - 0
     - +0.0076 at ``scan_out[9]`` (min)
     - -0.0083 at ``scan_en`` (min)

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
     - 1635
     - 3
     - +1.3471 at ``u_inst0/wire18818/A`` (hold)
     - -0.0081 at ``u_inst0/u_mbist_cdc.fail_return[0]$_DFF_P_/D`` (setup)
   * - func
     - typ
     - 1634
     - 2
     - +0.7726 at ``u_inst0/wire18818/A`` (hold)
     - -0.0114 at ``u_inst1/_23589_/A0`` (hold)
   * - func
     - fast
     - 1634
     - 62
     - +0.4714 at ``u_inst0/wire18818/A`` (hold)
     - -0.0104 at ``u_inst1/_23589_/A0`` (hold)
   * - shift
     - slow
     - 1635
     - 5
     - +0.0121 at ``u_inst3/_35523_/A`` (setup)
     - -1.6020 at ``u_inst0/pin_buffer_u_inst0_scan_en17805/X`` (setup)
   * - shift
     - typ
     - 1634
     - 5
     - +0.0176 at ``u_inst3/_35523_/A`` (setup)
     - -0.9736 at ``u_inst2/pin_buffer_u_inst2_scan_en18155/X`` (setup)
   * - shift
     - fast
     - 1634
     - 65
     - +0.0212 at ``u_inst3/_35523_/A`` (setup)
     - -0.6305 at ``u_inst0/pin_buffer_u_inst0_scan_en17805/X`` (setup)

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
     - setup slack -0.7241 ns against 0.0486 ns
     - yes
   * - instance LEF without pin smp_valid
     - layout read-back
     - LEF: port smp_valid has no pin
     - yes
   * - instance GDS cut to half its length
     - layout read-back
     - GDS: build/handoff_work/check/bad_inputs/half.gds cannot be read: Unexpected end-of-file (position=18175756, record number=1822145, cell=mbe_instant), in file: build/handoff_work/check/bad_inputs/half.gds in Layout.read
     - yes

Listed misses, which signoff/pending carries under ``handoff_views``:

* mbe_instant shift slow: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.003 ns at smp_pix[21] (min) and -1.601 ns at scan_en (max)
* mbe_instant shift typ: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.002 ns at smp_valid (min) and -0.973 ns at scan_en (max)
* mbe_instant shift fast: 1 of 426 port paths of the view lie outside -0.145 to +0.010 ns of the netlist, the view up to +0.001 ns at smp_pix[8] (min) and -0.630 ns at scan_en (max)
* boundary func slow: 3 of 1635 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +1.347 ns (hold at wire18818/A) and -0.008 ns (setup at u_mbist_cdc.fail_return[0]$_DFF_P_/D)
* boundary func typ: 2 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.773 ns (hold at wire18818/A) and -0.011 ns (hold at _23589_/A0)
* boundary func fast: 62 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.471 ns (hold at wire18818/A) and -0.010 ns (hold at _23589_/A0)
* boundary shift slow: 5 of 1635 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.012 ns (setup at _35523_/A) and -1.602 ns (setup at pin_buffer_u_inst0_scan_en17805/X)
* boundary shift typ: 5 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.018 ns (setup at _35523_/A) and -0.974 ns (setup at pin_buffer_u_inst2_scan_en18155/X)
* boundary shift fast: 65 of 1634 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.021 ns (setup at _35523_/A) and -0.631 ns (setup at pin_buffer_u_inst0_scan_en17805/X)
