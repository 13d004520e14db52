Kenora-EC interface
===================

Kenora-EC is one flat level, ``kenora_ec``. It has three asynchronous clock
domains (dsp_clk, cnv_clk and hclk), each with its own active-low
asynchronous reset. This document gives what you see at the ports and in the
registers. The algorithms and their number formats are in the specification,
whose section names are used below.

Ports
-----

Every input is sampled on the rising edge of the clock named in the table,
except ``adc_data``, which is sampled on the falling edge of cnv_clk. Every
output is driven from a register of the named clock, except
``ahb_readyout``, which also depends on the hclk reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - south centre
     - main clock, 105.984 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     -
     - south centre
     - dsp domain reset, active low, asynchronous assertion
   * - ``cnv_clk``
     - in
     - 1
     -
     - south, beside keep-out
     - converter clock, 35.328 MHz
   * - ``cnv_rst_n``
     - in
     - 1
     -
     - south, beside keep-out
     - converter domain reset
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 75 MHz
   * - ``hrst_n``
     - in
     - 1
     -
     - north
     - register port reset
   * - ``tx_valid``
     - in
     - 1
     - dsp_clk
     - west
     - transmit sample valid
   * - ``tx_ready``
     - out
     - 1
     - dsp_clk
     - west
     - transmit sample accepted when high together with ``tx_valid``
   * - ``tx_last``
     - in
     - 1
     - dsp_clk
     - west
     - last sample of a symbol
   * - ``tx_data``
     - in
     - 16
     - dsp_clk
     - west
     - time-domain sample, two's complement
   * - ``rx_valid``
     - out
     - 1
     - dsp_clk
     - east
     - one-cycle pulse for each cancelled sample
   * - ``rx_data``
     - out
     - 16
     - dsp_clk
     - east
     - residual e(m), two's complement
   * - ``ahb_sel``
     - in
     - 1
     - hclk
     - north
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - north
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - north
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - hclk
     - north
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - hclk
     - north
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - north
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - hclk
     - north
     - HREADY from the bus
   * - ``ahb_readyout``
     - out
     - 1
     - hclk
     - north
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - hclk
     - north
     - HRESP (0 OKAY, 1 ERROR)
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - north
     - HRDATA
   * - ``adc_data``
     - in
     - 14
     - cnv_clk, falling
     - south, beside keep-out
     - ADC sample, two's complement
   * - ``dac_data``
     - out
     - 16
     - cnv_clk
     - south, beside keep-out
     - DAC sample, zero when ``dac_valid`` is low
   * - ``dac_valid``
     - out
     - 1
     - cnv_clk
     - south, beside keep-out
     - high in every converter cycle in service
   * - ``dsp_stop_ack``
     - out
     - 1
     - dsp_clk
     - north
     - dsp_clk may be stopped while high
   * - ``cnv_stop_ack``
     - out
     - 1
     - cnv_clk
     - south, beside keep-out
     - cnv_clk may be stopped while high
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - north
     - holds the synchronized resets inactive, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - north
     - scan chain outputs

No other port uses the prefixes ``tx_``, ``rx_``, ``ahb_``, ``adc_`` or
``dac_``.

Port timing and electrical environment
--------------------------------------

Budgets count from the mean clock arrival at the registers, except the
converter ports, which count from the ``cnv_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``tx_*``
     - 0.0, 4.2 ns
     -
   * - ``rx_*``
     -
     - 0.0, 3.8 ns
   * - ``ahb_*``
     - 0.0, 6.7 ns
     - 0.0, 6.7 ns
   * - ``adc_data``
     - 2.0, 11.3 ns after the cnv_clk rising edge at the pin
     -
   * - ``dac_*``
     -
     - 0.0, 12.7 ns before the next cnv_clk rising edge at the pin
   * - ``dsp_stop_ack``
     -
     - 0.0, 4.7 ns (half a dsp_clk period)
   * - ``cnv_stop_ack``
     -
     - 0.0, 14.1 ns (half a cnv_clk period)
   * - ``scan_in``, ``scan_en``
     - 0.0, 20.0 ns of the 40 ns shift clock
     -
   * - ``scan_out``
     -
     - 0.0, 20.0 ns of the 40 ns shift clock

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives
10 fF. The resets are asynchronous to every clock and are timed only from
their synchronizers on. ``test_mode`` is static in each mode.

Transmit stream
---------------

A sample is transferred on a rising edge of dsp_clk where ``tx_valid`` and
``tx_ready`` are both high. ``tx_ready`` is low during the dsp reset, until the
configuration has been reloaded after it, while ``TX_ENABLE`` is 0, and in
cycles where the writer stalls. The modulator may hold ``tx_valid`` high or
low at will, and must keep ``tx_data`` and ``tx_last`` stable while
``tx_valid`` is high and ``tx_ready`` is low.

Cancelled receive stream
------------------------

``rx_valid`` pulses for one dsp_clk cycle for every pair that the echo core
processes, in pair order, with the residual of that pair on ``rx_data``. There
is no back-pressure. ``rx_data`` holds its last value between pulses.

Converter interface
-------------------

A converter cycle runs from one rising edge of cnv_clk to the next. In a cycle
in service, ``dac_valid`` is high and ``dac_data`` carries the next transmit
sample. The ADC sample captured on the falling edge inside the same cycle
forms a pair with it. In a cycle out of service, ``dac_valid`` is low,
``dac_data`` is zero and the ADC sample is dropped. Every pair with
``dac_valid`` high is processed exactly once by the echo core, except the
pairs that a dsp reset discards (see Resets).

Stop requests
-------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``CNV_STOP`` set
     - The link leaves service at the next converter cycle. ``cnv_stop_ack``
       rises within 16 cnv_clk cycles of the first cnv_clk edge after the
       register write.
   * - ``DSP_STOP`` set
     - The link leaves service. ``dsp_stop_ack`` rises within 16 dsp_clk
       cycles of the first dsp_clk edge after the register write, once the
       link reports that it is out of service. Pairs already in the receive
       FIFO are processed before or after the stop, never dropped.
   * - Request cleared, clock running
     - The acknowledge falls. The link returns to service within 64 cycles of
       that domain's clock after the later of the clear and the clock's
       return, provided the other domain is neither stopped nor requested to
       stop, and the transmit FIFO has samples.
   * - Both requests set in one write, or one after the other in either order
     - Each acknowledge rises within 16 cycles of its own clock. The link
       stays out of service until both requests are clear and both
       acknowledges have fallen.
   * - Clock stopped while its acknowledge is high
     - The acknowledge stays high. The other domains keep working. The AHB port
       answers every access without waiting.
   * - Clock stopped without an acknowledge
     - Not allowed. The outcome is undefined.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each reset must be held low for at least the
minimum length below, with the clock of its own domain running. During
power-up all three are asserted together with every clock running, so that
the converter FIFO pointers are cleared. A reset of one domain while another
domain's clock is stopped is allowed, and that domain sees it when its clock
returns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``dsp_rst_n``
     - 8 cnv_clk periods (227 ns)
     - Clears the taps, the CE buffer state, the interpolator, the pipeline,
       the pair count and the discard count. ``tx_ready``, ``rx_valid`` and
       ``dsp_stop_ack`` are low. The link leaves service. On release the dsp
       side discards the pairs still in the receive FIFO and the samples not
       yet sent from the transmit FIFO, and the register port sends the whole
       configuration again. ``tx_ready`` rises only after that update.
   * - ``cnv_rst_n``
     - 8 cnv_clk periods (227 ns)
     - ``dac_valid``, ``dac_data`` and ``cnv_stop_ack`` are low and the link
       is out of service. No FIFO pointer moves. Pairs already in the receive
       FIFO are processed, and samples in the transmit FIFO are sent after
       the link returns to service. Taps, CE state and configuration are
       kept.
   * - ``hrst_n``
     - 8 hclk periods (107 ns)
     - Returns every register to its default, releases both stop requests,
       aborts a pending read and clears the error bits. A configuration
       update whose request the dsp side has already seen completes there
       with the values it carried. One that the dsp side has not seen,
       because dsp_clk is stopped, is never applied. The register port then
       waits for the dsp side's acknowledge to fall, shows
       ``CONFIG_PENDING``, and sends the defaults by a normal update.

A reset of one domain never changes a register of a running domain, except
through the documented effects above. The converter FIFO pointers are
cleared only while both the dsp and the cnv domain are in reset. No port
accepts a transfer while the logic behind it is in reset: ``tx_ready`` and
``ahb_readyout`` are low and ``dac_valid`` is low.

An AHB transfer whose address phase falls in the first hclk cycle after
``hrst_n`` rises is captured, held with ``ahb_readyout`` low until the
internal reset is released, and then completed normally.

Register map
------------

Only 32-bit word accesses are supported. A transfer with ``ahb_size`` other
than 2, an unaligned address, an address outside the map, or a write to a
read-only register gets a two-cycle ERROR response and changes nothing. Every
OKAY response has no wait state. Fields marked RW read back the value last
written, which is the value that is sent to the dsp domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4B45, [15:8] version 1, [7:0] LANES
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``TX_ENABLE`` (0), [1] ``LINK_ENABLE`` (0)
   * - 0x008
     - ``FRAMING``
     - RW
     - [0] ``MODE`` (0: VDSL2, 1: ADSL2+; default 0), [7:4]
       ``SYMBOL_LOG2`` (13), [21:8] ``EXTENSION`` L_CE (640), [31:23]
       ``WINDOW`` beta (0)
   * - 0x00C
     - ``ECHO``
     - RW
     - [3:0] ``STEP`` (10), [25:16] ``DELAY`` D (100), [31] ``ADAPT`` (0)
   * - 0x010
     - ``STOP``
     - RW
     - [0] ``DSP_STOP``, [1] ``CNV_STOP`` (both 0)
   * - 0x014
     - ``STATUS``
     - RO
     - [0] ``CONFIG_PENDING``, [1] ``READ_PENDING``, [2] ``TX_DRAINED``,
       [3] ``DSP_STOP_ACK``, [4] ``CNV_STOP_ACK``, [5] ``DSP_IN_RESET``, [6]
       ``CNV_IN_RESET``
   * - 0x018
     - ``ERROR``
     - RW1C
     - [0] ``FRAMING_BUSY``, [1] ``FRAMING_ILLEGAL``, [2] ``ECHO_ILLEGAL``,
       [3] ``READ_BUSY``
   * - 0x01C
     - ``READ_SELECT``
     - RW
     - [11:0] ``INDEX`` (0). A write starts a read of the dsp domain.
   * - 0x020
     - ``READ_DATA``
     - RO
     - result of the last completed read (0 after reset)

``STATUS`` bits 2 to 6 are synchronized copies of signals of the other
domains, two or three hclk cycles late. ``DSP_IN_RESET`` and ``CNV_IN_RESET``
read 1 while the domain's synchronized reset is asserted.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL``, ``FRAMING`` or ``ECHO`` that is accepted marks the
configuration dirty. When no update is in flight, the register port copies
all three registers into its holding registers and sends them to the dsp
domain by a four-phase handshake. ``CONFIG_PENDING`` is 1 from the write until
the dsp side has acknowledged the update that carries it. Writes made while an
update is in flight are kept in the registers and sent together by the next
update. So the dsp domain sees the values of each update in write order, and
may skip intermediate values.

In the dsp domain an update is applied as follows.

* ``TX_ENABLE`` and ``LINK_ENABLE`` take effect at once.
* ``STEP``, ``DELAY`` and ``ADAPT`` take effect together at the next pair
  that the echo core pops, pair P. Every error from e(P) on uses the new step,
  and a new ``DELAY`` makes P a gap. The index P is latched and can be read as
  ``APPLY_PAIR``. An update whose echo fields equal the ones in use changes
  nothing and does not move ``APPLY_PAIR``.
* The framing fields are loaded only while the transmit path is disabled and
  drained. Until then they are held in the dsp domain, and the transmit path
  stays disabled whatever ``TX_ENABLE`` says.

Framing writes
~~~~~~~~~~~~~~

A write to ``FRAMING`` is accepted only while ``TX_ENABLE`` is 0,
``TX_DRAINED`` reads 1 and ``CONFIG_PENDING`` is 0. Otherwise the register
is not changed and ``FRAMING_BUSY`` is set. The fields must satisfy
9 <= ``SYMBOL_LOG2`` <= 13, ``EXTENSION`` and ``WINDOW`` multiples of 8,
``WINDOW`` <= 256 and ``WINDOW`` <= ``EXTENSION`` <= 2N. An illegal
combination is not written and sets ``FRAMING_ILLEGAL``. A write to
``ECHO`` with ``DELAY`` outside 8 to 1,000 is not written and sets
``ECHO_ILLEGAL``.

Reads of the dsp domain
~~~~~~~~~~~~~~~~~~~~~~~

A write to ``READ_SELECT`` starts a read, sets ``READ_PENDING``, and returns
the word into ``READ_DATA`` when the dsp side answers. A write while a read
is pending is ignored and sets ``READ_BUSY``. While dsp_clk is stopped or the
dsp domain is in reset, the read stays pending and completes after the
domain runs again. An hclk reset aborts it.

.. list-table::
   :header-rows: 1

   * - Index
     - Word
   * - 0 to 3 x LANES - 1
     - tap k, 24 bits sign-extended
   * - 0x800
     - ``PAIR_COUNT``: pairs popped since the dsp reset
   * - 0x801
     - ``APPLY_PAIR``: index of the pair at which the echo fields in use
       took effect (0 after reset)
   * - 0x802
     - ``DISCARD_COUNT``: symbols discarded by the writer since the dsp reset
   * - 0x803
     - ``SYMBOL_COUNT``: symbols completed by the writer since the dsp reset
   * - any other
     - 0

The taps are read while the echo core runs. A tap value is one that the tap
held between two updates.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Suffix-copy write and writer write on one SRAM port 0
     - The copy is written first. The writer's sample is written in a later
       cycle, and ``tx_ready`` may be low meanwhile. No sample is lost or
       reordered.
   * - ``FRAMING`` write while the transmit path runs
     - Ignored, ``FRAMING_BUSY`` set. The output is unchanged.
   * - Read of a tap while dsp_clk is stopped
     - Stays pending and completes after dsp_clk returns. The AHB port keeps
       answering.
   * - Both stop requests together, or in either order
     - See Stop requests. Each acknowledge follows its own clock.
   * - A reset during a stop
     - A dsp or cnv reset clears its own acknowledge. If the request is still
       set after release, the acknowledge rises again within 16 cycles. An
       hclk reset clears both requests.
   * - hclk reset during a configuration update or a read
     - An update that the dsp side has seen completes there with the values
       it carried, and one that it has not seen is dropped. The holding
       registers never change while the dsp side may be taking them. A
       pending read is aborted and its answer is dropped. The defaults are
       then sent by a normal update.
   * - Configuration write while the previous update is pending
     - The register takes the value at once. It is sent by the next update,
       which starts when the pending one has completed.
   * - Step or delay change and a pair pop in one cycle
     - The change applies from the next pair popped after the update reaches
       the echo core. ``APPLY_PAIR`` names that pair.
