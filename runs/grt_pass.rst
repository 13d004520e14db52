Global routing at the array's south-east corner
===============================================

With the inverter clock tree (``build/flow_c5``) global routing still ended
56 tracks over the adjusted capacity, 52 after the repairs that follow it,
all on edges with free real tracks. Read from the congestion report, 43 of
the 56 were on met2 and 7 on met1, and every marked cell lies between
x = 2,200 and 2,300 um and y = 870 and 1,100 um. That is the east edge of
``g_macro[8]``, the south-east SRAM of the CE array, from its address pins
(``addr1[6:2]`` on met3, y = 1,025 to 1,054 um) down to its corner, and the
mouth of the pass to the history SRAM::

    Layer   Resource   Demand   Usage   Max H / Max V / Total
    met1      761487   174781  22.95%       3 /  0 /  7
    met2      832051   235533  28.31%       0 /  2 / 43
    met3      745785   193739  25.98%       1 /  0 /  3
    met4      524356    77213  14.73%       0 /  1 /  3
    Tightest area (2208.0, 1048.8) (2235.6, 1076.4) um: 106%

Every wire between the lanes south of the array and those east of it runs
north or south along that edge to the pass, and met2 is held back by 30% on
every gcell for pin access, also in the pass and its mouth, where the
placement blockage keeps cells out. Its capacity there is 11 to 13 tracks a
gcell edge where a via stack to a met4 strap stands, and 19 elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first route
     - After repair
     - Result
   * - ``flow_c5``
     - met2 held back by 0.3 (reference)
     - 56
     - 52
     -
   * - ``flow_c6``
     - met2 held back by 0.25
     - 19
     - 11
     - step
   * - ``flow_c8``
     - met2 held back by 0.2
     - 4
     - 8
     - kept; router clean, setup +0.127 ns
   * - ``flow_c9``
     - as c8, and the cells beside every SRAM side pin held to 50% density
       during global placement
     - 9
     - 8
     - dropped: the overflow moved to the corner of the pass
   * - ``flow_c10``
     - as c8, with 200 rerouting rounds in place of 50
     - 4
     - 8
     - dropped: the router stops improving after 10 rounds
   * - ``flow_c11``
     - as c8, with the history SRAM 30 um nearer the keep-out, which makes the
       pass 111 um high
     - 15
     - 21
     - dropped: the wires to the SRAM's bottom pins crowd the narrower channel

met2 is used at 24% over the die after the change, so the detailed router
keeps its room. Region adjustments over the pass alone had raised the
overflow in an earlier run (``flow_try5_pass``) and were not tried again.

Zero overflow was not reached. The remaining 4 tracks (8 after the repairs)
are single tracks on the edges beside ``g_macro[8]``'s address pins and at the
pass's mouth, each with free real tracks, and the detailed router finishes
with no violation. The pictures show the window x = 1,900 to 2,700 um,
y = 500 to 1,400 um, with over-capacity cells in magenta, before
(``grt_pass_before.png``) and after (``grt_pass_after.png``) the change.
