Kenora-EC interface
===================

Kenora-EC is one flat level, ``kenora_ec``. It has three asynchronous clock
domains (dsp_clk, cnv_clk and hclk), each with its own active-low
asynchronous reset. This document gives what you see at the ports and in the
registers. The algorithms and their number formats are in the specification,
whose section names are used below. Pin placement, port budgets, drivers and
loads are in the integration notes.

Ports
-----

Every input is sampled on the rising edge of the clock named in the table,
except ``adc_data``, which is sampled on the falling edge of cnv_clk. Every
output is driven from a register of the named clock, except
``ahb_readyout`` and ``dac_data``. ``ahb_readyout`` also depends on the hclk
reset synchronizer, and is high in reset except in the data phase of a
transfer that the reset holds (see Resets). ``dac_data`` reads 0 whenever
``dac_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - main clock, 105.984 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     -
     - dsp domain reset, active low, asynchronous assertion
   * - ``cnv_clk``
     - in
     - 1
     -
     - converter clock, 35.328 MHz
   * - ``cnv_rst_n``
     - in
     - 1
     -
     - converter domain reset
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 75 MHz
   * - ``hrst_n``
     - in
     - 1
     -
     - register port reset
   * - ``tx_valid``
     - in
     - 1
     - dsp_clk
     - transmit sample valid
   * - ``tx_ready``
     - out
     - 1
     - dsp_clk
     - transmit sample accepted when high together with ``tx_valid``
   * - ``tx_last``
     - in
     - 1
     - dsp_clk
     - last sample of a symbol
   * - ``tx_data``
     - in
     - 16
     - dsp_clk
     - time-domain sample, two's complement
   * - ``rx_valid``
     - out
     - 1
     - dsp_clk
     - one-cycle pulse for each cancelled sample
   * - ``rx_data``
     - out
     - 16
     - dsp_clk
     - residual e(m), two's complement
   * - ``ahb_sel``
     - in
     - 1
     - hclk
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - HTRANS, of which only bit 1 is read
   * - ``ahb_write``
     - in
     - 1
     - hclk
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - hclk
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - hclk
     - HREADY from the bus
   * - ``ahb_readyout``
     - out
     - 1
     - hclk
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - hclk
     - HRESP (0 OKAY, 1 ERROR)
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - HRDATA
   * - ``adc_data``
     - in
     - 14
     - cnv_clk, falling
     - ADC sample, two's complement
   * - ``dac_data``
     - out
     - 16
     - cnv_clk
     - DAC sample, zero when ``dac_valid`` is low
   * - ``dac_valid``
     - out
     - 1
     - cnv_clk
     - high in every converter cycle in service
   * - ``dsp_stop_ack``
     - out
     - 1
     - dsp_clk
     - dsp_clk may be stopped while high
   * - ``cnv_stop_ack``
     - out
     - 1
     - cnv_clk
     - cnv_clk may be stopped while high
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - holds the synchronized resets inactive, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

No other port uses the prefixes ``tx_``, ``rx_``, ``ahb_``, ``adc_`` or
``dac_``.

The resets are asynchronous to every clock. ``scan_en`` and ``test_mode``
are static in each mode, and both are 0 in operation.

Transmit stream
---------------

A sample is transferred on a rising edge of dsp_clk where ``tx_valid`` and
``tx_ready`` are both high. ``tx_ready`` is low during the dsp reset, until the
configuration has been reloaded after it, while ``TX_ENABLE`` is 0, while a
run still drains or new framing waits to be loaded, and in cycles where the
writer stalls. The modulator may hold ``tx_valid`` high or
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
       register write (the hclk edge that ends its data phase).
   * - ``DSP_STOP`` set
     - The link leaves service. ``dsp_stop_ack`` rises within 16 dsp_clk
       cycles of the first dsp_clk edge after the register write, once the
       link reports that it is out of service. The link then stays out of
       service until the request is cleared and ``dsp_stop_ack`` has fallen,
       also when the request is set again soon after a clear, so
       ``dac_valid`` is never high while ``dsp_stop_ack`` is. Pairs already in
       the receive FIFO are processed before or after the stop, never dropped.
   * - Request cleared, clock running
     - The acknowledge falls. The link returns to service within 64 cycles of
       that domain's clock after the later of the clear and the clock's
       return, provided ``LINK_ENABLE`` is 1, the other domain is neither
       stopped nor requested to stop, and the transmit FIFO meets the start
       rule of the specification.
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
domain's clock is stopped is allowed, and its outcome is given under Requests
that meet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``dsp_rst_n``
     - 8 cnv_clk periods (227 ns)
     - Clears the taps, the CE buffer state, the interpolator, the pipeline,
       ``PAIR_COUNT``, ``APPLY_PAIR``, ``DISCARD_COUNT``, ``SYMBOL_COUNT``,
       ``RESIDUAL_PEAK`` and ``CLIP_COUNT``. ``tx_ready``, ``rx_valid`` and
       ``dsp_stop_ack`` are low. The link leaves service. On release the dsp
       side discards the pairs still in the receive FIFO and the samples not
       yet sent from the transmit FIFO, and the register port sends the whole
       configuration again. ``tx_ready`` rises only after that update.
   * - ``cnv_rst_n``
     - 8 cnv_clk periods (227 ns)
     - ``dac_valid``, ``dac_data`` and ``cnv_stop_ack`` are low and the link
       is out of service. No FIFO pointer moves. Pairs already in the receive
       FIFO are processed, and samples in the transmit FIFO are sent after
       the link returns to service. A converter cycle in service that the
       reset cuts short is not counted, so its DAC sample is sent again
       after the reset and its ADC sample is dropped. Taps, CE state and
       configuration are kept.
   * - ``hrst_n``
     - 8 hclk periods (107 ns)
     - Returns every register to its default, releases both stop requests,
       aborts a pending read and clears the error bits. It also clears the
       dsp side's request synchronizers and read state at once, even while
       dsp_clk is stopped, so the dsp side never finishes a round that the
       reset has dropped. A configuration update that the dsp side has
       already taken completes there with the values it carried, and stays
       acknowledged until the dsp side sees the request low. One whose
       request has not passed the dsp side's synchronizer, for example
       because dsp_clk is stopped, is never applied. The register port then
       shows ``CONFIG_PENDING``, waits for the acknowledge to be low, and
       sends the defaults by a normal update, which completes once dsp_clk
       runs. After an hclk reset
       ``READ_PENDING`` reads 1 for the first four hclk cycles after
       ``hrst_n`` rises, whether or not a read was aborted and whether or not
       dsp_clk runs. A ``READ_SELECT`` write after that starts a new read,
       which the dsp side answers once dsp_clk runs.

A reset of one domain never changes a register of a running domain, except
through the documented effects above. The converter FIFO pointers are
cleared only while both the dsp and the cnv domain are in reset. No port
accepts a transfer while the logic behind it is in reset: ``tx_ready`` and
``dac_valid`` are low, and the register port holds a transfer in its data
phase with ``ahb_readyout`` low. Otherwise ``ahb_readyout`` is high in reset,
so an IDLE or BUSY transfer gets an OKAY with no wait state at any time. The
response flops have no reset, so at power-up ``ahb_readyout`` is defined from
the first rising hclk edge with ``ahb_ready`` high.

``dac_valid`` falls as soon as ``cnv_rst_n`` does. The converter must ignore
the DAC interface from the assertion of ``cnv_rst_n``, because a reset near
the end of a cycle can reach the pin after the converter has taken the
sample, which is then sent twice. A reset that meets the rising edge that
ends a cycle in service leaves that cycle counted or not as a whole, and the
FIFOs consistent either way. Inside the capture window of that edge the cycle
can be counted although ``dac_valid`` fell before the edge, and its sample is
then not sent again.

An AHB transfer whose address phase is sampled at the last rising hclk edge
before ``hrst_n`` rises or at the first one after it is held in its data phase
with ``ahb_readyout`` low until the internal reset is released, at the second
rising edge after ``hrst_n`` rises, and then completed normally. One sampled
at that second edge has no wait state. The port returns to idle after three
rising edges in a row with ``ahb_ready`` low, also from a held data phase, so
a transfer sampled earlier in the reset ends during the reset with an OKAY,
read data 0 and no write.

Register map
------------

Only 32-bit word accesses are supported. A transfer with ``ahb_size`` other
than 2, an unaligned address, an address outside the map, or a write to a
read-only register gets a two-cycle ERROR response and changes nothing. Every
OKAY response has no wait state. Fields marked RW read back the value last
written, which is the value that is sent to the dsp domain. Bits that the
table does not list read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4B45, [15:8] version (3 in releases 1.5 to 1.8, 2 in
       releases 1.1 to 1.4, 1 in release 1.0), [7:0] LANES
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
domains, two or three hclk cycles late. They read 0 for the first four hclk
cycles after ``hrst_n`` rises. ``TX_DRAINED`` reads 1 while the dsp domain is
out of reset, holds the transmit path disabled, and has the CE unit, the
interpolator and the transmit FIFO empty. ``DSP_IN_RESET`` and
``CNV_IN_RESET`` are 1 from the assertion of the domain's reset until the 5th
rising dsp_clk edge or the 3rd rising cnv_clk edge after the pin rises, which
is one cycle after the domain's logic is released.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL``, ``FRAMING`` or ``ECHO`` that is accepted marks the
configuration dirty. A write that is refused or illegal sets only its
``ERROR`` bit and leaves ``CONFIG_PENDING`` as it was. When no update is in
flight, the register port copies all three registers into its holding
registers and sends them to the dsp domain by a four-phase handshake.
``CONFIG_PENDING`` is 1 from the write until the dsp side has acknowledged the
update that carries it. It is also 1 from the fall of ``DSP_IN_RESET`` until
the dsp side has acknowledged the configuration that the register port sends
again after a dsp reset. Writes made while an update is in flight are kept in
the registers and sent together by the next update. So the dsp domain sees
the values of each update in write order, and may skip intermediate values.

In the dsp domain an update is applied as follows.

* ``TX_ENABLE`` and ``LINK_ENABLE`` take effect at once, except that a new
  run starts only once the CE unit and the interpolator have finished the
  previous one.
* ``STEP``, ``DELAY`` and ``ADAPT`` take effect together at the next pair
  that the echo core pops, pair P. Every error from e(P) on uses the new step,
  and a new ``DELAY`` makes P a gap. The index P is latched and can be read as
  ``APPLY_PAIR``. An update whose echo fields equal the ones in use changes
  nothing and does not move ``APPLY_PAIR``. If a second update arrives before
  the echo core has taken a pair, the fields of the first are never used.
* The framing fields are loaded only while the transmit path is disabled and
  drained. Until then they are held in the dsp domain, and the transmit path
  stays disabled whatever ``TX_ENABLE`` says.

Framing writes
~~~~~~~~~~~~~~

A write to ``FRAMING`` is accepted only while ``TX_ENABLE`` is 0,
``TX_DRAINED`` reads 1 and ``CONFIG_PENDING`` is 0. Otherwise the register
is not changed and ``FRAMING_BUSY`` alone is set, whatever the fields. The
fields must satisfy 9 <= ``SYMBOL_LOG2`` <= 13, ``EXTENSION`` and ``WINDOW``
multiples of 8, ``WINDOW`` <= 256 and ``WINDOW`` <= ``EXTENSION`` <= 2N. An
illegal combination is not written and sets ``FRAMING_ILLEGAL``. A write to
``ECHO`` with ``DELAY`` outside 8 to 1,000 is not written and sets
``ECHO_ILLEGAL``.

Reads of the dsp domain
~~~~~~~~~~~~~~~~~~~~~~~

A write to ``READ_SELECT`` starts a read, sets ``READ_PENDING``, and returns
the word into ``READ_DATA`` when the dsp side answers. A write while a read
is pending is ignored and sets ``READ_BUSY``. While dsp_clk is stopped or the
dsp domain is in reset, the read stays pending and completes after the
domain runs again. A read that a dsp reset meets before the dsp side has
answered is answered after the release, from the state after the reset. One
whose answer is already crossing is given under Requests that meet. An hclk
reset aborts the read at once, also while dsp_clk is stopped.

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
   * - 0x804
     - ``RESIDUAL_PEAK``: [15:0] the largest magnitude of the residuals sent
       on ``rx_data`` since the last answered read of 0x804, or since the
       dsp reset, [31:16] 0 (release 1.1)
   * - 0x805
     - ``CLIP_COUNT``: residuals whose difference was saturated, holding
       at 0xFFFFFFFF. Counted since the last answered read of 0x805 or the
       dsp reset from release 1.5, and since the dsp reset in releases 1.1
       to 1.4
   * - any other
     - 0

The taps are read while the echo core runs. A tap value is one that the tap
held between two updates. Each read takes one word, so taps read one after
another are not a snapshot of one pair.

``RESIDUAL_PEAK`` and ``CLIP_COUNT`` let you watch the canceller converge and
see when the receive path clips. Both exist from release 1.1, which adds them
as an ECO on the 1.0 layout and shows version 2 in ``ID``. Release 1.0
answers 0 at 0x804 and 0x805.

A residual counts at the dsp_clk edge that loads it into ``rx_data``. Its
magnitude is that of the 16-bit value, so -32768 reads as 32768 (0x8000).
It counts as clipped only when saturation changed it, so a residual of
0x7FFF or 0x8000 that was exact is not counted. The specification gives the
rule (Residual peak and clip count). An answer of 0x804 restarts the peak,
so every residual is in exactly one answer, and you choose the interval you
watch by how often you read it. From release 1.5 an answer of 0x805
restarts the count in the same way, so each clipped residual is in exactly
one answer, and ``ID`` reads version 3, so that software can tell release 1.5
from 1.4. In releases 1.1 to 1.4 a read of 0x805 does not change the count,
which stops at 0xFFFFFFFF until the next dsp reset. The count stops at
0xFFFFFFFF in every release.

Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one
register, memory word, FIFO entry or handshake, or say that they never meet.
Where the outcome depends on the phase of two asynchronous clocks, both
outcomes are given.

Register port and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AHB write and a dsp-side change of one register
     - They never meet. Every RW register is written by the AHB port alone.
       The dsp side changes only its own copies of the fields and the values
       behind ``STATUS`` and ``READ_DATA``.
   * - A write and a read of one register in back-to-back transfers
     - The read returns the written value.
   * - A read of ``READ_DATA`` in the cycle in which the dsp side's answer
       arrives
     - The read returns the new word.
   * - A read of ``STATUS`` while the source of a bit changes in another
       domain
     - The bit reads the old or the new value. Bits 2 to 6 are two or three
       hclk cycles late.
   * - A failing write and a write that clears its ``ERROR`` bit
     - They never meet in one cycle, because a bit is set only by the
       failing write itself. The later of the two wins.
   * - A ``CONTROL``, ``FRAMING`` or ``ECHO`` write while an update is
       pending
     - The register takes the value at once. The next update carries it and
       starts when the pending one has completed. A value overwritten before
       that is never sent. A ``FRAMING`` write is refused instead, with
       ``FRAMING_BUSY``.
   * - A ``FRAMING`` write while the transmit path runs or drains
     - Ignored, with ``FRAMING_BUSY`` set. The output is unchanged.
   * - A ``READ_SELECT`` write while a read is pending
     - Ignored, with ``READ_BUSY`` set. ``READ_SELECT`` keeps the index of
       the pending read.
   * - ``STEP``, ``DELAY`` and ``ADAPT`` changed under traffic
     - The three take effect together at one pair, as given under
       Configuration updates, so no pair uses a mix of old and new fields.
   * - An update that reaches the dsp side in the cycle in which the echo
       core takes a pair
     - The fields apply from the next pair taken, which ``APPLY_PAIR``
       names.
   * - Two updates that reach the dsp side with no pair taken between them
     - The echo fields of the first are never used.
   * - An update that restores the echo fields in use while a change is
       still waiting for a pair
     - The waiting change is dropped, and ``APPLY_PAIR`` keeps its value.
   * - A ``TX_ENABLE`` set while the previous run still drains
     - The new run starts once the CE unit and the interpolator have finished
       the old one. Framing that waited is loaded first, once the transmit
       FIFO is empty too.
   * - A read of a tap, ``PAIR_COUNT`` or ``APPLY_PAIR`` while the echo core
       runs
     - The word is taken at one dsp_clk edge. A tap read at the edge of an
       update returns the value before the update.
   * - A residual sent at the dsp_clk edge that answers a read of
       ``RESIDUAL_PEAK``
     - The answer holds the peak of the residuals sent before that edge. The
       residual of that edge starts the new peak and is in the next answer.
       With no residual at that edge the new peak is 0.
   * - A clipped residual at the dsp_clk edge that answers a read of
       ``CLIP_COUNT``
     - The answer holds the count before that edge. The next read includes
       that residual. From release 1.5 the count restarts at that edge from
       1, or from 0 with no clipped residual there.

Transmit path and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Suffix-copy write and writer write on one SRAM port 0
     - The copy is written first. The writer's sample waits in its
       two-entry queue, and ``tx_ready`` falls while the queue is full. No
       sample is lost or reordered.
   * - A read and a write of one CE SRAM word in one cycle
     - They never meet. The writer may write a word only after the reader
       has issued its last read of that word, and the write reaches the
       macro three cycles after that read at the earliest. The copy writes
       the suffix area of the symbol being read, which is read only after
       the copy has finished.
   * - A read and a write of one history SRAM word in one cycle
     - They never meet. The read of a slot trails the write of the same slot
       by ``DELAY`` - 4 samples, from 4 to 996 of the 1,024 that the history
       holds, so the two address different words.

Converter link
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one entry of either converter FIFO
     - They never meet. An entry is read only after the synchronized write
       pointer shows it written, and written only after the synchronized
       read pointer shows it read. A full transmit FIFO holds the producer
       with its ready low. A receive FIFO that would overflow takes the link
       out of service, which starts a gap, so no pair is lost.
   * - ``LINK_ENABLE`` cleared under traffic
     - The link leaves service two or three converter cycles after the
       update reaches the dsp side, which starts a gap. The transmit FIFO keeps its samples, and the pairs
       already queued are processed.

Stops and resets
~~~~~~~~~~~~~~~~

The table under Stop requests gives the stops alone and both stops
together.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``DSP_STOP`` set while cnv_clk is stopped under its acknowledge, or
       while the cnv domain is in reset
     - ``dsp_stop_ack`` rises, because the link counts as stopped.
   * - A dsp or cnv reset during a stop of its own domain
     - The acknowledge falls at once, also while the clock is stopped. Hold
       the reset for its minimum length after the clock returns. If the
       request is still set, the acknowledge rises again within 16 cycles of
       its own clock after the reset pin rises.
   * - A dsp reset while cnv_clk is stopped
     - The dsp side discards the queued pairs and the unsent transmit
       samples by taking over the cnv pointers, which stand still. The cnv
       side sees nothing of the reset. Once cnv_clk runs and its request is
       clear, the link resumes with a gap.
   * - A cnv reset while dsp_clk is stopped
     - No pointer moves. The queued pairs are processed after dsp_clk
       returns, and the transmit samples are sent after the link returns to
       service.
   * - An hclk reset during a stop
     - Both requests fall, and each acknowledge falls once its clock runs.
       The defaults leave ``TX_ENABLE`` and ``LINK_ENABLE`` at 0, so the
       link stays out of service until they are written again.
   * - An hclk reset during a configuration update or a read
     - An update that the dsp side has taken completes there with the
       values it carried, and one whose request is still in the dsp side's
       synchronizer is dropped. The holding registers never change while the
       dsp side may be taking them. A pending read is aborted and its answer
       is dropped, also when dsp_clk is stopped and returns after the reset.
       The defaults are then sent by a normal update, and ``READ_PENDING``
       reads 1 for the first four hclk cycles after ``hrst_n`` rises. A read
       of ``RESIDUAL_PEAK`` or ``CLIP_COUNT`` that has reached the echo core
       before the reset, four rising dsp_clk edges after the ``READ_SELECT``
       write, still restarts the peak or the count when the core answers,
       although the answer never reaches ``READ_DATA``.
   * - A dsp reset during a configuration update
     - If the request is still up at the release, the dsp side takes the
       update again. The register port then sends the whole configuration
       once more.
   * - A dsp reset while a read of ``RESIDUAL_PEAK`` or ``CLIP_COUNT`` is
       pending
     - The reset clears both words. The read is answered after the release,
       from the state after the reset, as for every other word. The link
       stays out of service until the configuration has been sent again,
       which takes longer than the answer, so both words read 0.
   * - dsp_clk stopped while a read of ``RESIDUAL_PEAK`` or ``CLIP_COUNT``
       is pending
     - The read stays pending and is answered once dsp_clk runs again. No
       residual is sent while the clock is stopped, so nothing is lost. The
       answer also covers pairs from the receive FIFO that are processed after
       the clock returns and before the answer.
   * - A dsp reset while the answer to a read crosses to hclk
     - The reset clears the answer word. ``READ_DATA`` then holds the word
       read before the reset, a word read after it, or 0. A reset that falls
       in the capture window can leave a mix of the word and 0. Read again
       after a dsp reset.
