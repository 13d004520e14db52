Kenora-EC integration notes
===========================

Kenora-EC is the transmit front end and echo canceller of the modem, hardened
as one flat block, ``kenora_ec``, in sky130hd. It holds about 85,000 logic
cells and ten 512 x 32 SRAMs, and it runs on three asynchronous clocks. These
notes are for you if you place the block in the chip, build its clocks,
resets and supplies, or write the software that starts and stops it. What the
block does at its ports and registers is in the interface document, and its
function in the specification.

Figures taken from a layout name it. The figures come from the closing
layout, which ``make signoff`` builds at commit 98327f9, and each topic keeps
them in a table of its own. Figures that rest on the SRAM models are marked
as estimates, because the kit gives the SRAM a typical timing view only and
the power figures count an assumed 5 mW for each SRAM.

Outline and keep-out
--------------------

The block is a rectangle of 3,077.40 x 2,382.72 um. A 400 x 400 um keep-out
fills its south-east corner, where the converter's sampling PLL needs quiet
substrate. It holds no cell, no signal wire and no part of the power grid. In
the GDS of the closing layout the keep-out contains only the
outline and blockage markers, and no drawn shape.

Release 1.3 has another footprint: a rectangle of 2,762.76 x 2,124.32 um
(5,868,986 um2, against 7,332,581 um2 for releases 1.0 to 1.2), with the same
keep-out in its south-east corner, from x 2,362.76 to 2,762.76 and y 0 to 400.
Its pins stay on the same edges at other positions, given below, so a chip
floorplan made for 1.0 to 1.2 must be redrawn for it. Release 1.4 keeps the
footprint, keep-out and pins of release 1.3, so a chip floorplan made for 1.3
takes it unchanged.

Signals of the block route on met1 to met4, and its power grid uses met4 and
met5. The abstract blocks every layer from the wells to met5 over the whole
outline, keep-out included, so chip wires can neither cross the block nor
enter the keep-out.

Pins
----

Every signal pin sits on the edge that faces its partner. Pins on the north
and south edges are on met2, and pins on the west and east edges on met3. The
positions below are those of the closing layout, in um from the
south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - west
     - ``tx_valid``, ``tx_ready``, ``tx_last``, ``tx_data[15:0]``
     - y 872.1 to 896.6
   * - east
     - ``rx_valid``, ``rx_data[15:0]``
     - y 1,057.1 to 1,078.8
   * - south, centre
     - ``dsp_clk``, ``dsp_rst_n``
     - x 1,556.9 and 1,557.8
   * - south, west of the keep-out
     - ``cnv_clk``, ``cnv_rst_n``, ``cnv_stop_ack``, ``adc_data[13:0]``,
       ``dac_valid``, ``dac_data[15:0]``
     - x 2,377.5 to 2,407.9
   * - north
     - ``hclk``, ``hrst_n``, every ``ahb_*`` pin but ``ahb_trans[0]``,
       ``dsp_stop_ack``, ``test_mode``, ``scan_out[15:0]``
     - x 2,270.8 to 2,368.3
   * - north
     - ``scan_en``
     - x 2,390.4
   * - north, above the keep-out
     - ``scan_in[15:0]``, ``ahb_trans[0]``
     - x 2,985.6 to 3,027.0

The block does not read ``ahb_trans[0]``, and the pin placer put it apart
from the bus. The keep-out spans x 2,677.4 to 3,077.4 and y 0 to 400.

The release 1.3 pins, from its abstract in ``handoff/compact/``, stand here.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - west
     - ``tx_valid``, ``tx_ready``, ``tx_last``, ``tx_data[15:0]``
     - y 650.4 to 674.9
   * - east
     - ``rx_valid``, ``rx_data[15:0]``
     - y 673.5 to 695.3
   * - south, centre
     - ``dsp_clk``, ``dsp_rst_n``
     - x 1,399.5 and 1,400.5
   * - south, west of the keep-out
     - ``cnv_clk``, ``cnv_rst_n``, ``cnv_stop_ack``, ``adc_data[13:0]``,
       ``dac_valid``, ``dac_data[15:0]``
     - x 2,062.9 to 2,093.2
   * - north
     - ``hclk``, ``hrst_n``, every ``ahb_*`` pin but ``ahb_trans[0]``,
       ``dsp_stop_ack``, ``test_mode``, ``scan_en``, ``scan_out[15:0]``
     - x 2,270.8 to 2,367.4
   * - north, above the east strip
     - ``scan_in[15:0]``, ``ahb_trans[0]``
     - x 2,652.6 to 2,712.4

Supplies
--------

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V nominal.
Inside, met1 rails feed the cells, and met4 vertical straps join them to met5
horizontal straps that cross the whole die, the SRAMs included. The met4
straps stop at the halo of each SRAM, whose own met4 supply columns are joined
to the met5 straps by via4.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
   * - met4
     - vertical
     - 1.6 um
     - 54.4 um
   * - met5
     - horizontal
     - 3.2 um
     - 54.4 um, ``vssd1`` 27.2 um below ``vccd1``

The chip grid joins the block at the ends of the met5 straps. Each strap has a
supply pin on met5, 10 um long and as wide as the strap, at the west and at
the east edge of the die. The straps that would cross the keep-out end at its
boundary and have a pin at the west edge only. Connect every pin, since the IR
drop below counts on all of them.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins at the west edge
     - Pins at the east edge
     - Lower edge of the lowest and highest strap (y)
   * - ``vccd1``
     - 43
     - 36
     - 60.96 to 2,345.76 um
   * - ``vssd1``
     - 43
     - 36
     - 33.76 to 2,318.56 um

These counts are those of the closing layout. The whole sign-off run of that
layout gave the figures below at the typical corner in the 17a
workload of the testbench, counting 5 mW for each SRAM. Both are estimates. The
drop is taken from ideal sources at the strap ends, so the drop of the chip
grid up to those ends adds to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Closing layout
   * - static IR drop, each rail
     - 2% of the supply
     - at most 0.78% (14.1 mV), estimate
   * - power
     -
     - 255 mW, estimate

Clocks
------

The three clocks are asynchronous to one another, and each reaches only its
own registers. dsp_clk must be locked to the converter's VCXO at three times
the converter rate. The block stays correct without that lock, but the echo
core needs three dsp_clk cycles for each converter cycle, so a slower dsp_clk
loses throughput.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - ``dsp_clk``
     - chip PLL, locked to the VCXO
     - 105.984 MHz
     - south, centre
   * - ``cnv_clk``
     - the converter's VCXO
     - 35.328 MHz
     - south, west of the keep-out
   * - ``hclk``
     - fabric clock
     - 75 MHz
     - north

The clock trees were measured on the closing layout by ``make
check-clocks``, against the limits given with the first row of each clock
(insertion delay, then skew). It times each corner with extracted parasitics and without
the on-chip derates, from the clock pin to the clock pin of every register
and SRAM. The insertion delay is the latest arrival, and the skew is the
latest less the earliest. Both modes give the same figures. The SRAM clock
pins are among the dsp_clk sinks and take their load from the typical view,
so the dsp_clk rows are estimates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Skew
   * - dsp_clk (4.0 and 0.6 ns)
     - ss 1.60 V 100 C
     - 3.773 ns, estimate
     - 0.365 ns, estimate
   * - dsp_clk
     - tt 1.80 V 25 C
     - 2.201 ns, estimate
     - 0.215 ns, estimate
   * - dsp_clk
     - ff 1.95 V -40 C
     - 1.577 ns, estimate
     - 0.194 ns, estimate
   * - cnv_clk (4.5 and 0.7 ns)
     - ss 1.60 V 100 C
     - 1.507 ns
     - 0.099 ns
   * - cnv_clk
     - tt 1.80 V 25 C
     - 0.879 ns
     - 0.047 ns
   * - cnv_clk
     - ff 1.95 V -40 C
     - 0.625 ns
     - 0.051 ns
   * - hclk (5.0 and 0.7 ns)
     - ss 1.60 V 100 C
     - 1.547 ns
     - 0.038 ns
   * - hclk
     - tt 1.80 V 25 C
     - 0.926 ns
     - 0.027 ns
   * - hclk
     - ff 1.95 V -40 C
     - 0.665 ns
     - 0.020 ns

Every clock meets its limits at every corner. To balance your own tree against the block,
use the clock tree paths of the timing models, which give the insertion delay
as a function of the slew at the pin.

Port budgets
------------

Each budget is an input or output delay. Those of the synchronous ports
count from the mean clock arrival at the block's registers. The hand-off
constraints name, for each such port, the register clock pin that stands for
that mean arrival. If you balance your tree to the block's insertion delay,
your own registers see the same edge, and the budget is what is left for your
side of the path. The converter ports count from the ``cnv_clk`` pin, because
the converter launches and samples against the edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``tx_valid``, ``tx_last``, ``tx_data``
     - dsp_clk
     - 0.0, 4.2 ns
     -
   * - ``tx_ready``
     - dsp_clk
     -
     - 0.0, 4.2 ns
   * - ``rx_valid``, ``rx_data``
     - dsp_clk
     -
     - 0.0, 3.8 ns
   * - ``dsp_stop_ack``
     - dsp_clk
     -
     - 0.0, 4.7 ns
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``,
       ``ahb_wdata``, ``ahb_ready``
     - hclk
     - 0.0, 6.7 ns
     -
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - hclk
     -
     - 0.0, 6.7 ns
   * - ``adc_data``
     - cnv_clk, at the pin
     - 2.0, 11.3 ns
     -
   * - ``dac_valid``, ``dac_data``
     - cnv_clk, at the pin
     -
     - 0.0, 12.7 ns
   * - ``cnv_stop_ack``
     - cnv_clk
     -
     - 0.0, 14.1 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - dsp_clk
     - 0.0, 4.7 ns
     - 0.0, 4.7 ns
   * - ``scan_in[14]``, ``scan_out[14]``
     - cnv_clk (``scan_in[14]`` from the falling edge)
     - 0.0, 14.1 ns
     - 0.0, 14.1 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - hclk
     - 0.0, 6.7 ns
     - 0.0, 6.7 ns

``adc_data`` must be valid from 11.3 ns after a rising edge of ``cnv_clk``
until 2.0 ns after the next one, and ``dac_data`` is due 12.7 ns before the
next rising edge. In the shift mode every input and output has 0.0 to 20.0 ns
of the 40 ns scan clock, counted from the mean arrival of the port's own
clock, and ``scan_en`` is timed against all three.

The budgets assume that every input is driven by a
``sky130_fd_sc_hd__buf_4`` and that every output drives 10 fF. A weaker
driver or a larger load needs the block to be timed again in your
environment. The resets are asynchronous, and only the wire from each reset
pin to its synchronizer is bounded, to one dsp_clk period in the functional
mode.

Resets
------

Each domain has its own active-low reset, which you can drive straight from
the chip's reset controller. The block asserts each reset at once and
releases it through a two-flop synchronizer of its own clock, and the dsp
domain then through a release tree of two registered levels. Hold each reset
for at least the minimum length given in the interface document, with the
clock of its domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Logic released after
   * - ``dsp_rst_n``
     - dsp_clk
     - the 4th rising dsp_clk edge after ``dsp_rst_n`` rises
   * - ``cnv_rst_n``
     - cnv_clk
     - the 2nd rising cnv_clk edge after ``cnv_rst_n`` rises
   * - ``hrst_n``
     - hclk
     - the 2nd rising hclk edge after ``hrst_n`` rises

``hrst_n`` also resets the dsp side's request synchronizers and read state
at once, and releases them at the 2nd rising dsp_clk edge after it rises.

After a dsp reset the dsp side reports ready to the link 25 dsp_clk cycles
after its release, counted while it sees the cnv domain out of reset.
``tx_ready`` stays low until the register port has sent the whole
configuration again, which it does without being asked.

At power-up, assert all three resets together with every clock running, so
that the converter FIFO pointers are cleared. Do the same after scan test,
because shifting leaves test data in flops that no reset clears. A reset of
one domain while another domain's clock is stopped is allowed. ``test_mode``
holds every synchronized reset inactive, so tie it to 0 in operation.

Stopping and restarting a clock
-------------------------------

The power manager may stop dsp_clk and the converter may stop cnv_clk, each
only after the block has acknowledged a stop request. hclk must keep running.
A stop keeps the taps, and no sample is lost or sent twice at a crossing.

1. Set ``DSP_STOP`` or ``CNV_STOP`` in ``STOP``.
2. Wait for ``dsp_stop_ack`` or ``cnv_stop_ack`` (also ``STATUS`` bits 3 and
   4).
3. Stop the clock in its low phase.
4. To restart, start the clock and clear the request, in either order.
5. The acknowledge falls, and the link returns to service.

.. list-table::
   :header-rows: 1

   * - Step
     - Limit
   * - request written to acknowledge high
     - 16 cycles of the domain's own clock
   * - the later of clock back and request cleared, to link in service
     - 64 cycles of the domain's own clock

The stops run of the testbench checks both limits in each of 50 stops, with
each of its two seeds. The stops come in random order of the two domains, and
the request is cleared before or after the clock returns. Both requests may
be set at once or in either order, and the link then returns when both are
clear. The first pair after a restart
starts a gap. The echo estimate then ignores older history, and the taps do
not adapt for ``DELAY`` + 3 x ``LANES`` pairs while the history refills. The
AHB port answers every access while dsp_clk or cnv_clk is stopped, but a tap
read stays pending until dsp_clk returns.

An hclk reset clears both requests and sends the default configuration, in
which ``TX_ENABLE`` and ``LINK_ENABLE`` are 0. A clock stopped under its
acknowledge may then be restarted at any time, but the link stays out of
service until software enables it again.

Programming
-----------

Bring the block up as follows.

1. Release the three resets.
2. Poll ``STATUS`` until ``CONFIG_PENDING`` is 0 and ``TX_DRAINED`` is 1.
3. Write ``FRAMING`` for the profile, unless the defaults fit (profile 17a,
   2N = 8,192, L_CE = 640, no window). Check that ``ERROR`` reads 0.
4. Write ``ECHO`` with the bulk delay of the analog path, the step, and
   ``ADAPT`` 1.
5. Write ``CONTROL`` with ``TX_ENABLE`` and ``LINK_ENABLE`` set.
6. Start the modulator. ``tx_ready`` rises once the configuration has reached
   the dsp domain.

``STEP``, ``DELAY`` and ``ADAPT`` can be changed at any time. The framing can
be changed only while the transmit path is disabled and drained.

1. Stop the modulator at a symbol boundary, or let the block discard the
   partial symbol.
2. Write ``CONTROL`` with ``TX_ENABLE`` 0 and ``LINK_ENABLE`` 1.
3. Poll ``STATUS`` until ``TX_DRAINED`` is 1 and ``CONFIG_PENDING`` is 0. The
   block first sends the symbols it holds and the last suffix, which takes up
   to one symbol and its extension at the converter rate. With
   ``LINK_ENABLE`` 0 or a clock stopped, the path drains only once the link
   runs again.
4. Write ``FRAMING``, check that ``ERROR`` reads 0, and set ``TX_ENABLE``
   again.

Scan test
---------

In the shift mode, drive every clock pin with the 25 MHz scan clock and set
``scan_en`` and ``test_mode`` to 1. Each of the 16 chains stays in one clock
domain. The falling-edge ADC flops stand at the head of chain 14, so drive
``scan_in[14]`` from the falling edge. The reset synchronizers and the dsp
release tree are on no chain. The chains below are those of the closing
layout, 13,636 flops in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock pin
     - Flops in each chain
   * - 0 to 5
     - ``dsp_clk``
     - 936
   * - 6 to 13
     - ``dsp_clk``
     - 935
   * - 14
     - ``cnv_clk``
     - 329
   * - 15
     - ``hclk``
     - 211

Hand-off views
--------------

``make handoff`` builds every view from the final layout, and ``make
handoff-views`` copies the abstract, the timing models and the constraints
into ``handoff/``, where the repository keeps them. The GDS, the netlist and
the parasitics are large, so they are built on demand and never committed.

Release 1.1 has its own views, built from the ECO layout by ``make
handoff-eco`` and kept in ``handoff/eco1/`` by ``make handoff-views-eco``,
with the same names as the table below gives. Its abstract equals that of
release 1.0, since the ECO keeps the outline, the pins and the grid. Its
timing models and constraints are written anew from the ECO layout, so their
figures and the reference registers of the port budgets follow its clock
arrivals and its rebuilt read port. Integrate release 1.1 with the views in
``handoff/eco1/``.

Release 1.2 is a new layout of the 1.1 function, with the 1.0 outline, pins
and grid. Its views come from ``make handoff-lp`` and are kept in
``handoff/lp/`` by ``make handoff-views-lp``, with the same names. Its
abstract has the pins and supplies of release 1.0 (``make lp-check-abstract``
passes on it) with the obstructions and antenna areas of its own routing, and
its timing models and constraints follow its own clock tree. Integrate
release 1.2 with the views in ``handoff/lp/``. It stops the SRAM clocks in
cycles without an access, which changes nothing at the ports, and takes
about 190 mW on the 17a workload against 255 mW for release 1.1.

Release 1.3 is the 1.2 function in the smaller footprint above. Its views come
from ``make handoff-compact`` and are kept in ``handoff/compact/`` by ``make
handoff-views-compact``, with the same names. Its abstract is 2,762.76 x
2,124.32 um, with the pins of the table above and the supplies on met5 at the
west and east edges as before (``make check-abstract`` passes on it). Its
timing models and constraints follow its own clock tree. Integrate release
1.3 with the views in ``handoff/compact/``.

Release 1.4 is release 1.3 with spare cells for metal-only changes. Its
views come from ``make handoff-spare`` and are kept in ``handoff/spare/`` by
``make handoff-views-spare``, with the same names and the spare list beside
them. Its abstract has the size, pins and supplies of release 1.3 and differs
from it only in the antenna areas of its own routing. Its timing models and
constraints follow its own clock tree. Integrate release 1.4 with the views in
``handoff/spare/``.

The spare list, ``handoff/spare/kenora_ec_spares.txt``, names each spare cell
with its kind, island and lower-left corner in um and its orientation. Every
spare input is tied to its island's tie cell (``spare_<island>_01``), through
the nets ``spare_<island>_lo`` and ``spare_<island>_hi``, and every output is
open. To use a spare in a metal-only change, disconnect its inputs from the
tie nets, connect them and its output to the functional nets, and leave the
unused spares tied. Each island holds two antenna diodes for the change's
long nets, since a metal-only change can add no diode, tie cell, filler or
clock buffer, so turn off the router's cell insertion and diode repair. A
spare flop (``dfrtp_1``) has no scan pin and stays off the scan chains. The
specification's section on release 1.4 spare cells gives the reach of each
kind, and ``make spare-report`` lists the spares within reach of a change's
cells. The list is a generated file, written by ``scripts/spare_report.py``
from the final layout.

Release 1.5 is the first metal-only change of release 1.4. Only contacts,
vias and metal differ from 1.4, so its abstract is that of 1.4 and its
constraints differ only in the register that the dsp_clk port budgets take
as their reference. Its timing models are built again from the 1.5 layout,
since the ``ID`` edit lengthens the register port's read path into
``rdata_q[8]`` and the ``CLIP_COUNT`` clear lengthens the counter's paths.
The views were made by ``make handoff-eco2`` and are kept in
``handoff/eco2/``, with the spare list beside them, which marks the 46 spares
that the change uses. Integrate release 1.5 with the views in
``handoff/eco2/``, and tell it from 1.4 in software by version 3 in ``ID``.
The metal-only change is not part of the build since release 1.6, so its
views are made at commit bd8f189.

These arcs of the 1.5 models differ from those of 1.4 by more than 5 ps (the
largest change of each group). Every other arc agrees within 5 ps.

.. list-table::
   :header-rows: 1

   * - Arcs
     - ss
     - tt
     - ff
   * - setup of ``ahb_addr``, ``ahb_sel``, ``ahb_size``, ``ahb_trans`` and
       ``ahb_write`` to hclk
     - +0.546 ns
     - +0.233 ns
     - +0.141 ns
   * - setup of ``ahb_ready`` to hclk
     - +0.210 ns
     - +0.096 ns
     - +0.121 ns
   * - setup of ``ahb_wdata`` to hclk
     - +0.097 ns (24 bits)
     - within 5 ps
     - +0.069 ns (27 bits)
   * - minimum period of dsp_clk
     - +0.465 ns
     - +0.134 ns
     - +0.039 ns
   * - clock to ``rx_data``, ``rx_valid`` and ``scan_out``
     - up to +0.015 ns
     - up to +0.009 ns
     - within 5 ps

Release 1.6 is a new layout of the 1.5 function with three RTL repairs,
made by the release 1.4 flow with its spare islands. Its views come from
``make handoff-repair`` and are kept in ``handoff/repair/`` by ``make
handoff-views-repair``, with the spare list of its own islands beside them.
Its abstract has the size and supplies of release 1.4 and every pin on the
same edge, but the flow places the pins again, so 64 pins of the register
port, ``rx_data``, ``rx_valid`` and ``scan_out`` lie up to 70.7 um from their
1.4 places. Take the pin places from ``handoff/repair/kenora_ec.lef``. Its
timing models and constraints follow its own clock tree. ``ahb_readyout`` is high in
reset but for a transfer held in its data phase, and ``hrst_n`` also drives a
reset synchronizer in dsp_clk, so keep hclk's reset tree free of glitches even
while dsp_clk is stopped. ``ID`` still reads version 3, so software cannot
tell 1.6 from 1.5 by it. Integrate release 1.6 with the views in
``handoff/repair/``.

Release 1.7 is a new layout of the 1.6 function in which the register port's
holding registers and read index load only while no request is outstanding,
made by the release 1.6 flow. Its views come from ``make handoff-hold`` and
are kept in ``handoff/hold/`` by ``make handoff-views-hold``, with the spare
list of its own islands beside them. Its abstract has the size and supplies
of release 1.4 and every pin on the same edge. The flow places the pins
again, so 60 pins of the register port, ``rx_data``, ``rx_valid`` and
``scan_out`` lie up to 21.8 um from their 1.4 places, and 47 lie up to
92.5 um from their 1.6 places. Take the pin places from
``handoff/hold/kenora_ec.lef``. Its timing models and constraints follow its
own clock tree. The ports behave as in release 1.6, and ``ID`` still reads
version 3, so software cannot tell 1.7 from 1.6 by it. Integrate release 1.7
with the views in ``handoff/hold/``.

Release 1.8 is a new layout of the 1.7 function in which the converter link
serves only at a stop round that the dsp side has released, made by the
release 1.6 flow. Its views come from ``make handoff-ack`` and are kept in
``handoff/ack/`` by ``make handoff-views-ack``, with the spare list of its
own islands beside them. Its floorplan draws every pin where the 1.7 abstract
has it, so the abstract has the size, supplies and pin shapes of release 1.7,
and only its antenna figures differ. Its timing models and constraints follow
its own clock tree. ``dsp_stop_ack`` now rises only while the link is held
out of service, also for a request set again soon after a clear, and after a
clear the link returns to service about one round trip between the domains
later than in 1.7, within the same limits (see the interface document, Stop
requests). ``ID`` still
reads version 3, so software cannot tell 1.8 from 1.7 by it. Integrate
release 1.8 with the views in ``handoff/ack/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Committed
   * - abstract
     - ``handoff/kenora_ec.lef``
     - all
     - yes
   * - timing model
     - ``handoff/kenora_ec_ss_100C_1v60.lib``
     - ss 1.60 V 100 C, maximum RC
     - yes
   * - timing model
     - ``handoff/kenora_ec_tt_025C_1v80.lib``
     - tt 1.80 V 25 C, nominal RC
     - yes
   * - timing model
     - ``handoff/kenora_ec_ff_n40C_1v95.lib``
     - ff 1.95 V -40 C, minimum RC
     - yes
   * - constraints
     - ``handoff/kenora_ec_func.sdc``
     - func
     - yes
   * - constraints
     - ``handoff/kenora_ec_shift.sdc``
     - shift
     - yes
   * - merged GDS
     - ``kenora_ec.gds``
     - all
     - no
   * - netlist without fill cells
     - ``kenora_ec.v``
     - all
     - no
   * - parasitics
     - ``kenora_ec_ss_100C_1v60.spef``
     - ss, maximum RC rules
     - no
   * - parasitics
     - ``kenora_ec_tt_025C_1v80.spef``
     - tt, nominal RC rules
     - no
   * - parasitics
     - ``kenora_ec_ff_n40C_1v95.spef``
     - ff, minimum RC rules
     - no
   * - spare list (release 1.4)
     - ``handoff/spare/kenora_ec_spares.txt``
     - all
     - yes
   * - spare list with the spares used (release 1.5)
     - ``handoff/eco2/kenora_ec_spares.txt``
     - all
     - yes
   * - spare list (release 1.6)
     - ``handoff/repair/kenora_ec_spares.txt``
     - all
     - yes
   * - spare list (release 1.7)
     - ``handoff/hold/kenora_ec_spares.txt``
     - all
     - yes
   * - spare list (release 1.8)
     - ``handoff/ack/kenora_ec_spares.txt``
     - all
     - yes

Use the ss model for setup and the ss and ff models for hold. Each model is
timed with the functional constraints, without the port drivers and with the
test inputs free, on the parasitics of its corner's RC rules. The constraints
are stand-alone and are read with the netlist, since they name register clock
pins inside it. They apply at every corner.

The SRAMs have a typical timing view only, which every model uses at every
corner. So in each model the clock tree, pulse width and minimum period
figures of dsp_clk, which reaches the SRAMs, are estimates, and so are the
arcs of any port whose path starts or ends at an SRAM. The head of each
model names them.

The GDS of the closing layout is DRC and LVS clean in the whole sign-off run.
The README lists what stays open.
