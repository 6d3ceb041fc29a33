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
     - 7f2455f91297 (Specification: clock tree steps of release 1.1; release record: release 1.1 baseline from a rebuild of 7561a93)
   * - changed files
     - runs/signoff.csv
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - build/mbe_instant/8_final.odb, sha256 9704e0312b8a427f07fc474b34b9f7c1844e9f247f57a0472011aea01191b96c
   * - ``babbitt_mbe`` database
     - build/babbitt_mbe/8_final.odb, sha256 a6f196d3c19c6de19ce014168073b8349e1cc30787d0803bb869e41a61512b30

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit a103338: setup_slack_ns 0.30141, hold_slack_ns 0.032863, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit a103338: setup_slack_ns 0.327799, hold_slack_ns 0.021342, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 86,964,582
     - ``d6c4b5bea15530431d0d25b39bcffd5c7c6fe423e8243e5dc4bab7fdb7acdbc1``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 47,976
     - ``f9d630de6a4582eb0f0ecc030a32b73af8d2a2922bf562a1725fac29bca40697``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,850,201
     - ``cae8234fb37db943d6dd3798c6b08ca6ef5972799280bf8948a312fb303ab029``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 460,547
     - ``f223b7fcf05fc815eaecaa004c5725329ebe41386c4f99e5372cef089b93a009``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 38,503,059
     - ``895c07352dc811b1c6e092f770d1111d853a026140fb930d49d75bed1a14f1e8``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 803,664
     - ``73ed9c68b1635fe0402d40e18d226a67d755d3cd30fba0e991ce47fdb2d3f40e``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 6,038,933
     - ``cfbbf5e2ff0a026a6532621770a0b38a1f4ee7f851596244a19361ab71f8a5f7``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 803,666
     - ``4df8744fc9f09efb0d894a1966fea9e124a74e80e356933be8c3987262ebce7b``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 460,384
     - ``ab8194bc054a9cbf0eb96a45f20505875307fcad92c47ec080ded6133e6f1a28``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 38,478,412
     - ``0ead1cb9c340488804243bd33cf077a139ea0f22dbe7022471f9fe7f1faccd2a``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 460,467
     - ``a6d0523a824ae231ed96848dd2eb24241e2dd7e3d0de15326816766c7fd11932``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 38,488,075
     - ``53a1836848b624da6f6c799b3afce76781ef31601c2553f699a1f3bf15d035e7``
   * - ``integration.rst``
     - 30,081
     - ``4fff6f058f93b6176481d4f6b73bbea4a241cacb5953b11c79ab0ea64b6634d4``
   * - ``mbe_instant/mbe_instant.gds``
     - 35,670,798
     - ``25ce426ce3edb89ab8b12a127f0c68a05375256b4302b85ac30dcae51c7c432c``
   * - ``mbe_instant/mbe_instant.lef``
     - 35,843
     - ``297ceba10c2e664e3e3f87ce2df338eb196fd31cdcbcc404bac660e28dd28f4f``
   * - ``mbe_instant/mbe_instant.v``
     - 3,487,989
     - ``fe549bd1c87d932248767ed31086a4180c214116a0dbb4e576f9597655ed4d90``
   * - ``mbe_instant/mbe_instant_fast.lib``
     - 316,032
     - ``b98708821287bafc046947b8b9bb0e752bb4a637504264ec1095001aeb55cf63``
   * - ``mbe_instant/mbe_instant_fast.spef``
     - 28,404,501
     - ``7ff22edc5d0dc5e1623d12d5fed10d168597fdaa58fb33b2d524082cd8a99985``
   * - ``mbe_instant/mbe_instant_func.sdc``
     - 88,961
     - ``2817a62c9c922d4f621f5f4ab392d8441fb13c58366da6b879f6916ec4640dea``
   * - ``mbe_instant/mbe_instant_pg.v``
     - 4,411,907
     - ``c9d40bf2c8bb5690808c7651b2f7ed82ec987186e2f1b00fb314b3fb76906db8``
   * - ``mbe_instant/mbe_instant_shift.sdc``
     - 88,967
     - ``573e9ddd2a649a4295a288b1ecabaea1e95fb2e30edda23ab8dc72c7abd3dc8d``
   * - ``mbe_instant/mbe_instant_slow.lib``
     - 316,032
     - ``a63366b46f91fd0855c3568b44df25a40fc817065e87c7fcbfb4214f27c2f84b``
   * - ``mbe_instant/mbe_instant_slow.spef``
     - 28,387,098
     - ``19042344e092f3f13f90b85f813e2e5e9e11aa35ea9b637b5434b7ab680a8686``
   * - ``mbe_instant/mbe_instant_typ.lib``
     - 316,030
     - ``a5032881ae628969c2d75b7c3aa707b3bafe98091f8263e84496153a3658166d``
   * - ``mbe_instant/mbe_instant_typ.spef``
     - 28,393,608
     - ``5bbdb5cf682ae9c488063a6f089871ff12fc05d821f1912f7863de90ca43b19d``
   * - ``rtl/ihp/mbe_cg.sv``
     - 310
     - ``38c81e499f6051d08bbabbf94f625ec8825f2f2cddcbb42923d49b1ed55e49b2``
   * - ``rtl/ihp/mbe_sram_2p.sv``
     - 1,437
     - ``19d55042ce06bd2791170f14dae0433e7165fc9e9ca5708c77844d91fed6fdc5``
   * - ``rtl/sky130/mbe_cg.sv``
     - 325
     - ``194df1385af2f873dff5b3688c487de84324ff7b7692031f78dd93b433bbd9ca``
   * - ``rtl/sky130/mbe_sram_2p.sv``
     - 853
     - ``8e2f9c3b7437ba9a8a14bc9556bdb5fe3eb263fa1eeab0b14fb67e53d4bd4bfe``
   * - ``sky130/babbitt_mbe_sky130.v``
     - 15,632,592
     - ``ac61439985bbace2a4bfdf46393af8455f875b75b4b0ee571d3a8e095bd8cb12``
   * - ``sky130/sky130_gates.rst``
     - 7,143
     - ``6d122f23e1fe2414fe6231e3e03e009cd64cb2d7668ffb8fb323603986649530``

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
     - 1.013
     - 2.980
     - 2.534
   * - ``mbe_instant``
     - ``clk``
     - typ
     - 0.635
     - 1.882
     - 1.607
   * - ``mbe_instant``
     - ``clk``
     - fast
     - 0.433
     - 1.280
     - 1.094
   * - ``babbitt_mbe``
     - ``clk``
     - slow
     - 2.174
     - 2.246
     - 4.808
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.391
     - 1.444
     - 3.071
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.972
     - 1.015
     - 2.136
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 2.000
     - 2.306
     - 2.278
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.285
     - 1.476
     - 1.451
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.891
     - 1.023
     - 0.996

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
     - 0.3014
     - 0.3014
     - -0.0000
   * - func
     - slow
     - hold
     - 0.1952
     - 0.1960
     - -0.0008
   * - func
     - typ
     - setup
     - 1.1833
     - 1.1841
     - -0.0008
   * - func
     - typ
     - hold
     - 0.1059
     - 0.1051
     - +0.0008
   * - func
     - fast
     - setup
     - 1.4371
     - 1.4367
     - +0.0004
   * - func
     - fast
     - hold
     - 0.0329
     - 0.0329
     - +0.0000
   * - shift
     - slow
     - setup
     - 22.4716
     - 22.4725
     - -0.0009
   * - shift
     - slow
     - hold
     - 0.1952
     - 0.1960
     - -0.0008
   * - shift
     - typ
     - setup
     - 22.9625
     - 22.9634
     - -0.0008
   * - shift
     - typ
     - hold
     - 0.1059
     - 0.1051
     - +0.0008
   * - shift
     - fast
     - setup
     - 23.2290
     - 23.2285
     - +0.0004
   * - shift
     - fast
     - hold
     - 0.0329
     - 0.0329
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
     - +0.0028 at ``smp_pix[15]`` (min)
     - -0.0028 at ``smp_pix[10]`` (max)
   * - func
     - typ
     - 412
     - 0
     - +0.0019 at ``smp_pix[2]`` (min)
     - -0.0021 at ``smp_pix[0]`` (max)
   * - func
     - fast
     - 412
     - 0
     - +0.0013 at ``smp_pix[15]`` (min)
     - -0.0015 at ``smp_pix[16]`` (max)
   * - shift
     - slow
     - 412
     - 0
     - +0.0026 at ``smp_pix[15]`` (min)
     - -0.0028 at ``smp_pix[17]`` (max)
   * - shift
     - typ
     - 412
     - 0
     - +0.0019 at ``smp_valid`` (min)
     - -0.0021 at ``smp_miss`` (max)
   * - shift
     - fast
     - 412
     - 0
     - +0.0013 at ``smp_pix[17]`` (min)
     - -0.0014 at ``smp_pix[11]`` (max)

KLayout read the LEF as a 1053.60 x 1572.48 um block with 211 pins (pin shapes by
edge: north 209) and the GDS with 236 cells and 211 pin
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
     - 0.3278
     - 0.3278
     - -0.0000
   * - func
     - slow
     - hold
     - 0.1878
     - 0.1878
     - +0.0000
   * - func
     - typ
     - setup
     - 1.7681
     - 1.7684
     - -0.0003
   * - func
     - typ
     - hold
     - 0.1046
     - 0.1046
     - +0.0000
   * - func
     - fast
     - setup
     - 2.2122
     - 2.2118
     - +0.0004
   * - func
     - fast
     - hold
     - 0.0213
     - 0.0213
     - +0.0000
   * - shift
     - slow
     - setup
     - 2.2809
     - 2.2809
     - +0.0000
   * - shift
     - slow
     - hold
     - 0.1878
     - 0.1878
     - +0.0000
   * - shift
     - typ
     - setup
     - 4.2860
     - 4.2860
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.1046
     - 0.1046
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.4409
     - 5.4409
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0213
     - 0.0213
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
     - 540
     - 0
     - +0.0097 at ``scan_out[10]`` (min)
     - -0.0104 at ``fill_ready`` (max)
   * - func
     - typ
     - 540
     - 0
     - +0.0082 at ``px_data[18]`` (min)
     - -0.0091 at ``px_data[24]`` (max)
   * - func
     - fast
     - 540
     - 0
     - +0.0073 at ``scan_out[10]`` (min)
     - -0.0080 at ``scan_out[10]`` (max)
   * - shift
     - slow
     - 540
     - 0
     - +0.0094 at ``px_data[16]`` (min)
     - -0.0104 at ``px_data[26]`` (max)
   * - shift
     - typ
     - 540
     - 0
     - +0.0083 at ``scan_out[9]`` (min)
     - -0.0091 at ``scan_out[9]`` (max)
   * - shift
     - fast
     - 540
     - 0
     - +0.0073 at ``scan_out[10]`` (min)
     - -0.0081 at ``px_data[22]`` (max)

Not compared: ``apb_pready``, ``presetn``, ``rst_n``, whose
bound ignores clock latency, which a view cannot do.

KLayout read the LEF as a 4315.20 x 2158.38 um block with 279 pins (pin shapes by
edge: north 111, east 31, west 135) and the GDS with 239 cells and 279 pin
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
     - 1550
     - 0
     - +0.0071 at ``u_inst2/_23402_/A0`` (hold)
     - -0.0103 at ``u_inst1/_23433_/A0`` (hold)
   * - func
     - typ
     - 1552
     - 0
     - +0.0079 at ``u_inst2/_23381_/A`` (setup)
     - -0.0161 at ``u_inst1/_23433_/A0`` (hold)
   * - func
     - fast
     - 1552
     - 28
     - +0.0132 at ``u_inst2/_23381_/A`` (setup)
     - -0.0136 at ``u_inst1/_23433_/A0`` (hold)
   * - shift
     - slow
     - 1542
     - 0
     - +0.0069 at ``u_inst2/_23402_/A0`` (hold)
     - -0.0105 at ``u_inst1/_23433_/A0`` (hold)
   * - shift
     - typ
     - 1544
     - 0
     - +0.0079 at ``u_inst2/_23381_/A`` (setup)
     - -0.0160 at ``u_inst1/_23433_/A0`` (hold)
   * - shift
     - fast
     - 1544
     - 28
     - +0.0132 at ``u_inst2/_23381_/A`` (setup)
     - -0.0135 at ``u_inst1/_23433_/A0`` (hold)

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
     - setup slack -0.4713 ns against 0.3014 ns
     - yes
   * - instance LEF without pin smp_valid
     - layout read-back
     - LEF: port smp_valid has no pin
     - yes
   * - instance GDS cut to half its length
     - layout read-back
     - GDS: build/handoff_work/check/bad_inputs/half.gds cannot be read: Unexpected end-of-file (position=17835398, record number=1775721, cell=mbe_instant), in file: build/handoff_work/check/bad_inputs/half.gds in Layout.read
     - yes

Listed misses, which signoff/pending carries under ``handoff_views``:

* boundary func fast: 28 of 1552 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.013 ns (setup at _23381_/A) and -0.014 ns (hold at _23433_/A0)
* boundary shift fast: 28 of 1544 paths of the top's view-based timing lie outside -0.145 to +0.010 ns of flat timing, the views up to +0.013 ns (setup at _23381_/A) and -0.014 ns (hold at _23433_/A0)
