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
     - b4520d5de8ef (Top sign-off record: the slew miss closed in release 1.0)
   * - changed files
     - none
   * - files not in the commit
     - none
   * - ``mbe_instant`` database
     - /var/cache/babbitt-release-build/mbe_instant/8_final.odb, sha256 33520dbec10223abe920602bdb2d3931303b49614b57a1ef5dabbca4b03e6ec6
   * - ``babbitt_mbe`` database
     - /var/cache/babbitt-release-build/babbitt_mbe/8_final.odb, sha256 e6116fb70d9776802d0e4556bd1a7ca91ad273a76f1bca97824625d2ef538528

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - design
     - sign-off run that judged it
   * - ``mbe_instant``
     - runs/signoff.csv at commit a103338: setup_slack_ns 0.404259, hold_slack_ns 0.039425, period_ns 7.2727
   * - ``babbitt_mbe``
     - runs/signoff.csv at commit a103338: setup_slack_ns 0.146956, hold_slack_ns 0.022557, period_ns 7.2727

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``babbitt_mbe/babbitt_mbe.gds``
     - 85,066,488
     - ``d8f380f3ec32a056b8277671d010dd856099d3e2529caad80fabc78479b19515``
   * - ``babbitt_mbe/babbitt_mbe.lef``
     - 47,976
     - ``f9d630de6a4582eb0f0ecc030a32b73af8d2a2922bf562a1725fac29bca40697``
   * - ``babbitt_mbe/babbitt_mbe.v``
     - 4,525,487
     - ``23d8dba4f6f1daa9e426a0bb0adcf652eaa22a5faa7405a4e9d1f1b0b8993a20``
   * - ``babbitt_mbe/babbitt_mbe_fast.lib``
     - 197,164
     - ``9e7a5cf36d9ec1252d0ebb6a76671bf007b947d0aed970a57b267b7ee62e5e0c``
   * - ``babbitt_mbe/babbitt_mbe_fast.spef``
     - 36,737,794
     - ``e7b45be29cb5972e21f223d48f727ba093d70e33f5d07214fa85510ecfb4faff``
   * - ``babbitt_mbe/babbitt_mbe_func.sdc``
     - 804,250
     - ``bb1d8de0b6e5046893a6b3e6aa4c1fd94590f1d9f74c219ad34b192e7828a8b7``
   * - ``babbitt_mbe/babbitt_mbe_pg.v``
     - 5,620,979
     - ``f5661f9f0307ca75cd967b161696ec4f3377753d48f65e70cb00c07e5752cece``
   * - ``babbitt_mbe/babbitt_mbe_shift.sdc``
     - 804,252
     - ``0e91c2652491ed803a9e1e2dbe2679af946d72c3785ab8031e529a2652f9978f``
   * - ``babbitt_mbe/babbitt_mbe_slow.lib``
     - 197,154
     - ``41420b0d5e40260160a42967a0f0dbd7d0be212811ed3654e0f34801a67fe575``
   * - ``babbitt_mbe/babbitt_mbe_slow.spef``
     - 36,714,673
     - ``008d5469f771bd05b4dd81ada50c14c00149ea77ba6b7ed6b308f3c7156910a4``
   * - ``babbitt_mbe/babbitt_mbe_typ.lib``
     - 197,162
     - ``0d873788cb50bb6d35ea65fbc1d85485e3bd1606046de24cebf5e3e3182f26e6``
   * - ``babbitt_mbe/babbitt_mbe_typ.spef``
     - 36,724,463
     - ``fa9768c0a72ca5fc20f194300ef2f326ee7878a6e46b060e1167fda9fcb12422``
   * - ``integration.rst``
     - 29,719
     - ``e3cce65b70692b33f2ede71f72069cf5ab191575b693674f821b690d29ffad21``
   * - ``mbe_instant/mbe_instant.gds``
     - 35,585,348
     - ``cd7f62c50c25b49ff5e815d4a2f5cf1bf0ca33f30dc76a46f41a57f8c4c320de``
   * - ``mbe_instant/mbe_instant.lef``
     - 35,843
     - ``19dc31f0685338a7030eff9799734e620e1c302774ca4d5ed48b5c4d106ee3b0``
   * - ``mbe_instant/mbe_instant.v``
     - 3,468,436
     - ``b536a9c6f1aee6b579fc20a3786c2a47e6758c5b049124b4979496b0fd316da1``
   * - ``mbe_instant/mbe_instant_fast.lib``
     - 134,328
     - ``5693b1790dab154189838a6adba078419aee401f9577b10a7a7f4d10fde73c89``
   * - ``mbe_instant/mbe_instant_fast.spef``
     - 28,334,569
     - ``ae80190ee7251b8aa6b21ba0d5e4f65604243e15cd8d47ed9944b213a274b14d``
   * - ``mbe_instant/mbe_instant_func.sdc``
     - 87,313
     - ``654965b5874ff032329a30fe544962b011a370e031c1668d26a1c8ae7d98ad4a``
   * - ``mbe_instant/mbe_instant_pg.v``
     - 4,387,614
     - ``b7cda0e805b52af5293ea19b9a42dad4171d55400ab013e17923ff6b17ed6ca5``
   * - ``mbe_instant/mbe_instant_shift.sdc``
     - 87,319
     - ``ea79b6e32a5a4fe4c0119257343dcbdadb96f6a15fd24d03822bdabedbffba38``
   * - ``mbe_instant/mbe_instant_slow.lib``
     - 134,327
     - ``2036faacb8cb17628153aad70aeb9aebe253f8ce8d1cf178280c90455e64115c``
   * - ``mbe_instant/mbe_instant_slow.spef``
     - 28,317,639
     - ``4627056924da2ec67eff38de9ce42d355e3f1d467fc88cc8a0402c2ff915eb57``
   * - ``mbe_instant/mbe_instant_typ.lib``
     - 134,325
     - ``f329af6f5266fc054d8b42f6976296f4eae08deec20717046381ef75b9676e6f``
   * - ``mbe_instant/mbe_instant_typ.spef``
     - 28,324,241
     - ``4220f70268b22341566dac29c337d6e0d1a96c1086371dc8f7d87d9fcb7efb34``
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
     - 0.913
     - 2.708
     - 2.467
   * - ``mbe_instant``
     - ``clk``
     - typ
     - 0.586
     - 1.740
     - 1.565
   * - ``mbe_instant``
     - ``clk``
     - fast
     - 0.410
     - 1.221
     - 1.068
   * - ``babbitt_mbe``
     - ``clk``
     - slow
     - 1.880
     - 5.324
     - 4.500
   * - ``babbitt_mbe``
     - ``clk``
     - typ
     - 1.199
     - 3.387
     - 2.858
   * - ``babbitt_mbe``
     - ``clk``
     - fast
     - 0.833
     - 2.360
     - 1.969
   * - ``babbitt_mbe``
     - ``pclk``
     - slow
     - 1.807
     - 2.164
     - 2.128
   * - ``babbitt_mbe``
     - ``pclk``
     - typ
     - 1.158
     - 1.382
     - 1.359
   * - ``babbitt_mbe``
     - ``pclk``
     - fast
     - 0.807
     - 0.960
     - 0.931

Read-back
---------

flow/handoff_check.py read every view once. OpenSTA read each netlist with
its SPEF, its SDC and, at the top, the instance's Liberty, one mode and
corner a session, and its worst slack is compared with the sign-off run
within the record tolerance. KLayout read each LEF and GDS.

``mbe_instant``, against /var/cache/babbitt-release-build/signoff/mbe_instant/report.json, verdict PASS, on the same database and constraints (sha256),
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
     - 0.4043
     - 0.4043
     - +0.0000
   * - func
     - slow
     - hold
     - 0.2007
     - 0.2007
     - +0.0000
   * - func
     - typ
     - setup
     - 1.0153
     - 1.0160
     - -0.0007
   * - func
     - typ
     - hold
     - 0.1134
     - 0.1134
     - +0.0000
   * - func
     - fast
     - setup
     - 1.3609
     - 1.3602
     - +0.0007
   * - func
     - fast
     - hold
     - 0.0394
     - 0.0394
     - +0.0000
   * - shift
     - slow
     - setup
     - 22.3427
     - 22.3422
     - +0.0005
   * - shift
     - slow
     - hold
     - 0.2009
     - 0.2009
     - +0.0000
   * - shift
     - typ
     - setup
     - 22.8886
     - 22.8893
     - -0.0007
   * - shift
     - typ
     - hold
     - 0.1134
     - 0.1134
     - +0.0000
   * - shift
     - fast
     - setup
     - 23.2104
     - 23.2097
     - +0.0007
   * - shift
     - fast
     - hold
     - 0.0394
     - 0.0394
     - +0.0000

The timing view of ``mbe_instant`` against its netlist, port by port, in
mode func with every budget counted from the clock port:

.. list-table::
   :header-rows: 1

   * - derates
     - corner
     - port paths
     - beyond tolerance
     - view slack above the netlist's
     - view slack below the netlist's
   * - derated
     - slow
     - 412
     - 173
     - +0.2494 at ``fw_pix[24]`` (min)
     - -0.1043 at ``scan_out[1]`` (min)
   * - derated
     - typ
     - 412
     - 1
     - +0.1462 at ``rst_n`` (min)
     - -0.0161 at ``smp_miss`` (min)
   * - derated
     - fast
     - 412
     - 0
     - +0.1010 at ``rst_n`` (min)
     - -0.0344 at ``scan_out[1]`` (max)
   * - nominal
     - slow
     - 412
     - 0
     - +0.1159 at ``scan_out[1]`` (max)
     - -0.1098 at ``scan_out[1]`` (min)
   * - nominal
     - typ
     - 412
     - 0
     - +0.0583 at ``rst_n`` (min)
     - -0.0583 at ``rst_n`` (max)
   * - nominal
     - fast
     - 412
     - 0
     - +0.0406 at ``rst_n`` (min)
     - -0.0748 at ``rst_n`` (max)

KLayout read the LEF as a 1053.60 x 1572.48 um block with 211 pins (pin shapes by
edge: north 209) and the GDS with 236 cells and 211 pin
labels, of the same size.

``babbitt_mbe``, against /var/cache/babbitt-release-build/signoff/babbitt_mbe/report.json, verdict PASS, on the same database and constraints (sha256),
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
     - 0.1470
     - 0.1470
     - +0.0000
   * - func
     - slow
     - hold
     - 0.1931
     - 0.1931
     - -0.0000
   * - func
     - typ
     - setup
     - 1.8506
     - 1.8513
     - -0.0007
   * - func
     - typ
     - hold
     - 0.0961
     - 0.0961
     - +0.0000
   * - func
     - fast
     - setup
     - 2.2852
     - 2.2829
     - +0.0023
   * - func
     - fast
     - hold
     - 0.0226
     - 0.0226
     - +0.0000
   * - shift
     - slow
     - setup
     - 2.6633
     - 2.6633
     - +0.0000
   * - shift
     - slow
     - hold
     - 0.1931
     - 0.1931
     - -0.0000
   * - shift
     - typ
     - setup
     - 4.5224
     - 4.5224
     - +0.0000
   * - shift
     - typ
     - hold
     - 0.0961
     - 0.0961
     - +0.0000
   * - shift
     - fast
     - setup
     - 5.5723
     - 5.5723
     - +0.0000
   * - shift
     - fast
     - hold
     - 0.0226
     - 0.0226
     - +0.0000

The timing view of ``babbitt_mbe`` against its netlist, port by port, in
mode func with every budget counted from the clock port:

.. list-table::
   :header-rows: 1

   * - derates
     - corner
     - port paths
     - beyond tolerance
     - view slack above the netlist's
     - view slack below the netlist's
   * - derated
     - slow
     - 540
     - 343
     - +0.4111 at ``apb_paddr[1]`` (max)
     - -0.0511 at ``apb_prdata[17]`` (min)
   * - derated
     - typ
     - 540
     - 166
     - +0.2457 at ``apb_paddr[10]`` (max)
     - -0.0266 at ``apb_pslverr`` (min)
   * - derated
     - fast
     - 540
     - 12
     - +0.1604 at ``apb_paddr[10]`` (max)
     - -0.0099 at ``apb_pslverr`` (min)
   * - nominal
     - slow
     - 540
     - 0
     - +0.1320 at ``apb_pwdata[14]`` (min)
     - -0.1416 at ``apb_pwdata[14]`` (max)
   * - nominal
     - typ
     - 540
     - 0
     - +0.0723 at ``apb_pwdata[14]`` (min)
     - -0.0792 at ``apb_pwdata[14]`` (max)
   * - nominal
     - fast
     - 540
     - 0
     - +0.0379 at ``apb_pwdata[14]`` (min)
     - -0.0417 at ``apb_pwdata[14]`` (max)

Not compared: ``apb_pready``, ``presetn``, ``rst_n``, whose
bound ignores clock latency, which a view cannot do.

KLayout read the LEF as a 4315.20 x 2158.38 um block with 279 pins (pin shapes by
edge: north 111, east 31, west 135) and the GDS with 240 cells and 279 pin
labels, of the same size.
The top's GDS places ``mbe_instant`` 4 times, with the outline,
cells and shapes of the instance GDS that the hand-off delivers.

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
     - setup slack -0.3684 ns against 0.4043 ns
     - yes
   * - instance LEF without pin smp_valid
     - layout read-back
     - LEF: port smp_valid has no pin
     - yes
   * - instance GDS cut to half its length
     - layout read-back
     - GDS: build/handoff_work/check/bad_inputs/half.gds cannot be read: Unexpected end-of-file (position=17792674, record number=1770850, cell=mbe_instant), in file: build/handoff_work/check/bad_inputs/half.gds in Layout.read
     - yes

Listed misses, which signoff/pending carries under ``handoff_views``:

* mbe_instant slow: 173 of 412 port paths differ by more than 0.145 ns between view and netlist, the view up to +0.249 ns at fw_pix[24] (min) and -0.104 ns at scan_out[1] (min)
* mbe_instant typ: 1 of 412 port paths differ by more than 0.145 ns between view and netlist, the view up to +0.146 ns at rst_n (min) and -0.016 ns at smp_miss (min)
* babbitt_mbe slow: 343 of 540 port paths differ by more than 0.145 ns between view and netlist, the view up to +0.411 ns at apb_paddr[1] (max) and -0.051 ns at apb_prdata[17] (min)
* babbitt_mbe typ: 166 of 540 port paths differ by more than 0.145 ns between view and netlist, the view up to +0.246 ns at apb_paddr[10] (max) and -0.027 ns at apb_pslverr (min)
* babbitt_mbe fast: 12 of 540 port paths differ by more than 0.145 ns between view and netlist, the view up to +0.160 ns at apb_paddr[10] (max) and -0.010 ns at apb_pslverr (min)
