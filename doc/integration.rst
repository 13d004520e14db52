Kenora-EC integration notes
===========================

These notes are for you if you place Kenora-EC in the modem chip and write
the software that drives it. The ports, budgets and registers are in the
interface document, and the function in the specification.

Placement in the chip
---------------------

The block is one flat hard macro, ``kenora_ec``, with signal pins on met2
and met3 and its power grid on met4 and met5. The chip grid joins the met5
straps at the west and east edges. The 400 x 400 um keep-out at the
south-east corner is empty on every layer, so you can place the converter's
sampling PLL next to it. The converter pins and ``cnv_clk`` sit on the south
edge just west of the keep-out, and should face the AFE. The transmit stream
enters on the west edge, the cancelled receive stream leaves on the east
edge, and the AHB, test pins, ``hclk`` and ``hrst_n`` are on the north edge.

Clocks and resets
-----------------

dsp_clk must be locked to the converter's VCXO at three times the converter
rate. The block does not need that lock for correct operation, only for
throughput: the echo core needs three dsp_clk cycles per converter cycle.
The three clocks are otherwise asynchronous.

Each reset is asserted asynchronously and released through the block's own
synchronizers, so you can drive the resets from the reset controller without
synchronizing them. Hold each reset for at least its minimum length, which
is 8 cnv_clk periods for ``dsp_rst_n`` and ``cnv_rst_n`` and 8 hclk periods
for ``hrst_n``, with the domain's clock running. At power-up, assert all
three together with every clock running.

In scan shift, drive every clock port with the scan clock and set
``scan_en`` and ``test_mode`` to 1. ``test_mode`` holds the synchronized
resets inactive. Tie both to 0 in functional mode.

Bring-up sequence
-----------------

1. Release the three resets.
2. Write ``FRAMING`` for the profile (for 17a: ``MODE`` 0, ``SYMBOL_LOG2``
   13, ``EXTENSION`` 640 and the window) while ``TX_ENABLE`` is 0.
3. Write ``ECHO`` with the bulk delay of the analog path, the step, and
   ``ADAPT`` 1.
4. Poll ``STATUS`` until ``CONFIG_PENDING`` is 0.
5. Write ``CONTROL`` with ``TX_ENABLE`` and ``LINK_ENABLE`` set.
6. Start the modulator. ``tx_ready`` rises once the configuration has
   reached the dsp domain.

Changing the framing
--------------------

1. Stop the modulator at a symbol boundary, or let the block discard the
   partial symbol.
2. Write ``CONTROL`` with ``TX_ENABLE`` 0.
3. Poll ``STATUS`` until ``TX_DRAINED`` is 1 and ``CONFIG_PENDING`` is 0.
   The block sends its buffered symbols and the last suffix first, so this
   takes up to one symbol and its extension at the converter rate.
4. Write ``FRAMING``, check that ``ERROR`` is clear, and enable the path
   again.

A ``FRAMING`` write at any other time is ignored and sets ``FRAMING_BUSY``.
``STEP``, ``DELAY`` and ``ADAPT`` can be changed at any time. They take effect
at one pair, whose index you can read as ``APPLY_PAIR``.

Stopping a clock
----------------

1. Set ``DSP_STOP`` or ``CNV_STOP``.
2. Wait for ``dsp_stop_ack`` or ``cnv_stop_ack``, which rises within 16
   cycles of that domain's clock.
3. Stop the clock.
4. To restart, start the clock and clear the request. The acknowledge falls
   and the link returns to service within 64 cycles.

The taps are kept across every stop, and no sample is lost or repeated. The
first pair after the restart starts a gap, so the echo estimate ignores older
history, and the taps do not adapt for D + 3 x LANES pairs while the history
refills. The AHB port answers every access while dsp_clk or cnv_clk is
stopped. A read of a tap then stays pending until dsp_clk returns.

Hand-off views
--------------

The views that you take back are the GDS, the LEF abstract, Liberty timing
views, the final netlist, SPEF and the SDC of both modes. The README says
which of them the flow builds so far. Timing of the SRAM macros rests on
their typical-only models, so every figure that involves an SRAM path is an
estimate.
