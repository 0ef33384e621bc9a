DPD interface specification
===========================

The block ``dpd`` predistorts one transmit path. Samples from crest-factor
reduction enter on ``tx_in_*``, and each output sample on ``tx_out_*`` is the
sum of ``NUM_TERMS`` complex products of a delayed input sample and a gain read
from a table indexed by a sample's magnitude. Firmware loads the tables, swaps
them, captures output and feedback samples and reads status over a 32-bit
packet interface. This document is the reference for verification: every
number the testbench checks is given here, once.

``NUM_TERMS`` is 4 in this release. Where a rule depends on it, it is written
with the parameter.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - level
     - made as
     - function at the ports
   * - A0
     - full implementation
     - as specified below for A0
   * - B
     - metal-only stepping of A0
     - rounded index, saturation flag
   * - C
     - metal-only stepping of B
     - B's, with the index mode and the bypass entry of SWAP
   * - ``dpd_135``
     - B's RTL laid out anew at 135 MHz
     - B's
   * - ``dpd5``
     - C's RTL at five terms, own outline
     - C's at ``NUM_TERMS`` = 5
   * - D
     - laid out anew in A0's slot
     - C's, at lower power
   * - ``dpd_e``
     - D's design in its own smaller outline
     - C's, as D
   * - D1
     - metal-only stepping of D
     - C's, with the feedback buffer's rule at a feedback reset (section
       Revision D1)
   * - ``dpd5_1``
     - metal-only stepping of ``dpd5``
     - ``dpd5``'s, with D1's rule
   * - ``dpd_e1``
     - metal-only stepping of ``dpd_e``
     - C's, with D1's rule
   * - ``dpd_135_1``
     - metal-only stepping of ``dpd_135``
     - B's, with D1's rule

A0, B, C, ``dpd_135``, ``dpd5``, D and ``dpd_e`` carry the erratum of that
rule, given with it.

Ports
-----

All ports except the resets are sampled or driven on the rising edge of their
clock. A transfer on a valid/ready pair happens on each rising edge at which
both are high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fb_clk``
     - in
     - 1
     -
     - feedback clock, 115 MHz, asynchronous to ``clk``
   * - ``fb_rst_n``
     - in
     - 1
     - async
     - feedback reset, active low
   * - ``tx_in_i``, ``tx_in_q``
     - in
     - 16 each
     - ``clk``
     - input sample, two's complement
   * - ``tx_in_valid``
     - in
     - 1
     - ``clk``
     - input sample is valid
   * - ``tx_out_i``, ``tx_out_q``
     - out
     - 16 each
     - ``clk``
     - output sample, two's complement, zero while ``tx_out_valid`` is low
   * - ``tx_out_valid``
     - out
     - 1
     - ``clk``
     - output sample is valid
   * - ``fb_i``, ``fb_q``
     - in
     - 16 each
     - ``fb_clk``
     - feedback sample from the observation receiver
   * - ``fb_valid``
     - in
     - 1
     - ``fb_clk``
     - feedback sample is valid
   * - ``cfg_data``
     - in
     - 32
     - ``clk``
     - command word
   * - ``cfg_valid``
     - in
     - 1
     - ``clk``
     - command word is valid
   * - ``cfg_ready``
     - out
     - 1
     - ``clk``
     - the block takes a command word
   * - ``rsp_data``
     - out
     - 32
     - ``clk``
     - response word, zero while ``rsp_valid`` is low
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - response word is valid
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes a response word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``fb_clk``)
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, driven low in the RTL until scan insertion

Every input is registered before any logic, and every output comes from a
register, with one exception: ``rsp_ready`` is used ahead of the ``rsp_data``
and ``rsp_valid`` registers, which load while ``rsp_ready`` is high or
``rsp_valid`` is low. A refused word is held, and a new word can be sent in
every cycle.

Sample path
-----------

Input and latency
~~~~~~~~~~~~~~~~~

A sample is taken at every rising edge of ``clk``. A cycle with
``tx_in_valid`` low enters the datapath as the sample 0 + 0j, so the memory
taps look back in cycles, not in valid samples. A sample registered at edge
``n`` leaves on ``tx_out_*`` after edge ``n + 16``. The latency, counted as
register stages from pin to pin, is 17 cycles and does not change with any
command, table content or mode. ``tx_out_valid`` after edge ``n + 16`` equals
``tx_in_valid`` at edge ``n``.

Below, ``x[n]`` is the input sample registered at edge ``n`` (zero when it
was not valid), with ``x[n-k]`` the one registered ``k`` edges earlier. Before
the first edge after reset, earlier samples are zero.

Magnitude and index
~~~~~~~~~~~~~~~~~~~

For a sample with integer parts ``I`` and ``Q``::

    mag[n]   = min(511, floor(sqrt(I*I + Q*Q) / 64))     (9 bits)
    index[n] = mag[n] >> 1                                (8 bits, revision A0)

Revision B replaces the index with ``min(255, (mag[n] >> 1) + (mag[n] & 1))``.
Revision C uses the rounded index of revision B while its index mode is 0
and the index of A0 while it is 1. The mode is set by the SWAP that ends
bypass (*SWAP fields, revision C*).

Gains and terms
~~~~~~~~~~~~~~~

Each table ``k`` holds 256 entries in its active bank. An entry holds a gain
``G = gi + j*gq``, with ``gi`` and ``gq`` signed 14-bit integers in units of
1/4096 (4096 is unity). The terms are::

    term k (k < NUM_TERMS-1):  x[n-k] * G_k(index[n-k])
    last term (k = NUM_TERMS-1): x[n]   * G_k(index[n-1])

At four terms that is::

    y[n] = x[n] G0(i[n]) + x[n-1] G1(i[n-1]) + x[n-2] G2(i[n-2]) + x[n] G3(i[n-1])

Each product is formed at full precision::

    p_i = xi*gi - xq*gq
    p_q = xi*gq + xq*gi

The summer adds the ``NUM_TERMS`` products of I and of Q at full precision,
adds 2048, shifts right by 12 with the sign kept (round half up), and clamps
each part to the range -32768 to 32767.

Bypass
~~~~~~

After ``rst_n`` the block is in bypass, and ``y[n] = x[n]`` at the same
17-cycle latency. The first SWAP ends bypass. Bypass and the bank bit are
sampled together for each sample, so the last bypassed sample is followed
directly by the first sample computed with the new bank, and no output sample
is computed from tables that were never swapped in.

In revision C a SWAP can also enter bypass, and an output sample is either
bypassed or computed from one bank in one index mode on every term.

Table switch
~~~~~~~~~~~~

One bank bit selects the active bank of every table. All terms of one output
sample ``y[n]`` read the same bank, including the gains of ``x[n-1]`` and
``x[n-2]``. A SWAP therefore switches every table on the same output sample:
there is one sample ``y[s]`` such that every ``y[n]`` with ``n < s`` uses the
old bank (or bypass) and every ``y[n]`` with ``n >= s`` uses the new one. The
first word of the switched output appears on ``tx_out_*`` after the SWAP
header is transferred and before the SWAP response header is transferred.

Table writes never stall the sample stream: ``tx_out_valid`` follows
``tx_in_valid`` whatever the packet interface does.

Packet interface
----------------

Commands are sequences of 32-bit words on ``cfg_data``. The first word of a
command is its header, with the opcode in bits 31:28. Commands are executed
in order, one at a time, and every command returns exactly one response
header on ``rsp_data``, followed by data words for the reads. A command's
response header is never sent before all words of the command have been
transferred, and the words of one response are never interleaved with
another's.

``cfg_ready`` may fall in any cycle. While ``rst_n`` or its synchronized
release holds the core in reset, ``cfg_ready`` and ``rsp_valid`` are low.
``cfg_ready`` is high in the second cycle after the core leaves reset at the
latest, and a word offered in the first cycle in which ``cfg_ready`` is high
is taken. A response word stays on ``rsp_data`` until it is transferred; a
full response path stalls only the packet interface, through ``cfg_ready``.

Command headers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - header fields
     - words after the header
   * - 0x1
     - WRITE_TABLE
     - 27:25 table, 23:16 start entry, 10:0 count
     - count
   * - 0x2
     - SWAP
     - none in A0 and B; 1 ``enter_bypass`` and 0 ``truncate`` in revision C
     - 0
   * - 0x3
     - ARM_CAPTURE
     - none
     - 0
   * - 0x4
     - READ_CAPTURE
     - 27 buffer (0 output, 1 feedback), 26:16 start sample, 11:0 count
     - 0
   * - 0x5
     - READ_STATUS
     - none
     - 0

Bits not named are ignored. Bits 1 and 0 of SWAP were not named in A0 and B,
so firmware that sets them behaves differently on revision C; firmware that
writes them as zero sees the same behaviour on all revisions. Any other opcode is answered with status 1 and
takes only its header word.

Response header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - the command's opcode
   * - 27:24
     - status: 0 done, 1 unknown opcode, 2 out of range, 3 buffer not
       ready, 4 feedback domain in reset
   * - 23:12
     - zero
   * - 11:0
     - number of data words that follow the header

WRITE_TABLE
~~~~~~~~~~~

The data words that follow the header hold one entry each, gain I in bits
13:0 and gain Q in bits 27:14. Bits 31:28 are written as zero. The first word
goes to entry ``start`` of table ``table`` in the shadow bank, and each
further word to the next entry. After entry 255 the entry returns to 0 and
the table number steps on, so one header with count ``256*NUM_TERMS`` and
start 0 in table 0 reloads every table.

* A count of 0 is out of range: status 2, and no data words follow.
* A command whose ``table*256 + start + count`` exceeds ``256*NUM_TERMS`` is
  out of range: its ``count`` data words are still taken, none is written,
  and the response has status 2.
* Otherwise the response, status 0, is sent once the last entry is written.

Writes go to the shadow bank only and never change the output stream. With
``rsp_ready`` and ``cfg_valid`` held high, a full reload of
``256*NUM_TERMS`` entries takes at most ``256*NUM_TERMS + 76`` cycles (1,100
at four terms) from the edge that transfers the header to the edge that
transfers the response header.

SWAP
~~~~

SWAP waits until every entry of earlier WRITE_TABLE commands is in its table,
then toggles the bank bit and ends bypass, and then sends its response
(status 0). A SWAP in bypass makes the bank written before it active. A
second SWAP returns to the other bank and does not re-enter bypass; only
``rst_n`` does, and in revision C a SWAP with ``enter_bypass`` set.

SWAP fields (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision C keeps an index mode beside the bank bit. The mode is 0 (rounded
index of revision B) after ``rst_n``, and 1 selects A0's index ``mag[n] >> 1``.

.. list-table::
   :header-rows: 1

   * - SWAP taken
     - ``enter_bypass``
     - bank bit
     - bypass
     - index mode
   * - in bypass
     - 0
     - toggled
     - ends
     - loads ``truncate``
   * - with a set active
     - 0
     - toggled
     - stays off
     - kept
   * - in bypass or with a set active
     - 1
     - kept
     - on
     - kept

The mode changes only when bypass ends. The index of ``x[n]`` addresses
table 0 for ``y[n]``, tables 1 and 3 for ``y[n+1]`` and table 2 for
``y[n+2]``, so a mode change between two active sets would mix the modes
within an output sample.
``truncate`` is ignored on every other SWAP, and ``enter_bypass`` with both
bits set enters bypass and keeps the mode.

Each SWAP switches the output stream on one sample ``y[s]``, as in *Table
switch*: every ``y[n]`` with ``n < s`` is computed as before the SWAP and
every ``y[n]`` with ``n >= s`` as after it, where each side is either bypass
or one bank read in one mode on all ``NUM_TERMS`` terms. The first switched
output appears after the SWAP header is transferred and before the SWAP
response header is transferred. The switches of successive SWAPs happen in
their order, on different samples. The latency stays 17 cycles.

Firmware picks the mode with its first SWAP after reset. To change it later:

#. SWAP with ``enter_bypass`` set, and wait for its response.
#. WRITE_TABLE the new set into the shadow bank, as in normal operation.
#. SWAP with ``enter_bypass`` clear and ``truncate`` giving the new mode. The
   set written in step 2 becomes active in that mode.

Bits 1 and 9 of status word 0 show bypass and the index mode as the packet
unit holds them, from the edge that takes the SWAP header, so they can
change before the output stream does.

ARM_CAPTURE
~~~~~~~~~~~

ARM_CAPTURE starts both captures at once and answers with status 0. A running
capture is aborted and restarted. Its response header appears on
``rsp_data`` no earlier than 16 cycles after edge ``S`` at which the captures
start, so two ARM_CAPTURE commands always start captures at least 16 cycles
apart. ``fb_clk`` must run from the transfer of each ARM_CAPTURE header until
the transfer of its response header, and no ARM_CAPTURE is sent while it is
stopped.

ARM_CAPTURE answers status 4 when the core domain sees the feedback domain in
reset (``fb_rst_n`` low, or its release not yet seen) at the edge at which
its captures would start. It then starts neither capture, and an ARM_CAPTURE
answered with status 4 leaves both buffers as they are. The core domain sees
a fall of ``fb_rst_n`` two or three edges after it, so an ARM_CAPTURE just
after the fall starts its captures, and the feedback buffer then ends
ABORTED. The release is seen within 8 ``clk`` cycles after ``fb_rst_n`` rises.
If ``fb_clk`` is stopped then, or stops within those 8 cycles, the release is
seen within 8 ``clk`` cycles after ``fb_clk``'s first rising edge once it runs
again. An ARM_CAPTURE whose header is transferred later than that starts its
captures.

Captures
~~~~~~~~

The captures start at one ``clk`` edge ``S``, which lies after the edge that
transfers the ARM_CAPTURE header and before the one that transfers its
response header.

* The output capture stores the value of ``tx_out_i`` and ``tx_out_q`` in
  each of 2,048 consecutive cycles, valid or not, the first being the value
  that ``tx_out_*`` shows from edge ``S`` to edge ``S + 1``.
* The feedback capture stores the next 2,048 valid feedback samples, the
  first being the first valid sample that the feedback input register takes
  at the third or fourth rising edge of ``fb_clk`` after edge ``S``, or at a
  later edge. Edges are counted strictly after ``S``. Which of the two edges starts it depends on the synchronizer
  and is not specified further, so the feedback capture's start is known to
  within one sample.
* The feedback samples cross into the core domain through an 8-entry FIFO.
  Entries written for an earlier capture are discarded, so no sample from
  before edge ``S`` enters a new capture.
* If the FIFO is full when a valid feedback sample of the capture arrives,
  the sample is dropped, it is not counted, and the capture's overflow flag
  is set. The flag is cleared by the next ARM_CAPTURE, and a READ_STATUS
  after that ARM_CAPTURE's response reads the new capture's flag.

With ``fb_clk`` within 100 ppm of ``clk`` and ``fb_valid`` in any pattern,
the FIFO never overflows.

Each buffer has its own state:

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - IDLE
     - not armed since reset
   * - 1
     - FILLING
     - armed, fewer than 2,048 samples stored
   * - 2
     - DONE
     - 2,048 samples stored
   * - 3
     - ABORTED
     - the feedback domain was reset while the buffer was filling

A feedback buffer goes from FILLING to ABORTED when ``fb_rst_n`` is asserted
and the core domain sees it. Its count then holds the samples stored before
the abort, and its contents can't be read. The output buffer is not affected by
``fb_rst_n``. A buffer stays FILLING until it is full, armed again or reset,
so a feedback capture whose clock has stopped stays FILLING while the output
buffer becomes DONE and can be read.

In A0, B, C, ``dpd_135``, ``dpd5``, D and ``dpd_e`` a feedback reset clears
the FIFO's words while the core domain can still read them. A cleared word
reads as a sample of zero with tag 0, and a capture whose toggle is 0 counts
it. The toggle is 0 after a second ARM_CAPTURE that follows a feedback
reset. A buffer whose 2,048th sample meets a feedback reset can therefore
end DONE with a zero last sample, and an ABORTED buffer's count can be up to
two below or up to two above the samples received. D1 and the steppings
``dpd5_1``, ``dpd_e1`` and ``dpd_135_1`` fix this and state the outcome in
``clk`` edges (section Revision D1). The erratum and its work-around are in
the integration notes.

READ_CAPTURE
~~~~~~~~~~~~

READ_CAPTURE returns ``count`` samples of one buffer starting at sample
``start`` (0 is the first stored), one data word a sample, I in bits 31:16 and
Q in bits 15:0.

* A count of 0, or ``start + count`` over 2,048, gives status 2 and no data.
  The range is checked first, so a bad range gives status 2 whatever the
  buffer's state.
* A buffer that is not DONE gives status 3 and no data.
* Otherwise the header (status 0, count in bits 11:0) is followed by the
  samples in order.

A DONE buffer can be read while the other buffer fills.

READ_STATUS
~~~~~~~~~~~

The response header (status 0, 3 in bits 11:0) is followed by three words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 0
     - bank bit
   * - 0
     - 1
     - bypass
   * - 0
     - 3:2
     - output buffer state
   * - 0
     - 5:4
     - feedback buffer state
   * - 0
     - 6
     - feedback overflow flag of the last capture
   * - 0
     - 7
     - reserved, reads 0 in A0; saturation flag in B and C
   * - 0
     - 8
     - feedback domain in reset, as seen in the core domain
   * - 0
     - 9
     - reserved, reads 0 in A0 and B; index mode in C (1 truncated)
   * - 0
     - 18:16
     - ``NUM_TERMS``
   * - 0
     - other
     - zero
   * - 1
     - 11:0
     - output buffer sample count (0 to 2,048)
   * - 1
     - 27:16
     - feedback buffer sample count (0 to 2,048)
   * - 1
     - other
     - zero
   * - 2
     - 31:0
     - sample count at the last capture start

The sample count counts valid samples taken at ``tx_in_*`` since the core
left reset, modulo 2^32. Word 2 holds its value at edge ``S`` of the last
ARM_CAPTURE that started captures, the sample taken at ``S`` included, and 0
before the first. The status words are taken at one edge ``T``, after the
edge that transfers the command's header and before the edge that transfers
the response's word 0. While the output buffer fills, its count at ``T`` is
``T - S - 1``. The feedback count counts a sample one ``clk`` edge after the
FIFO's read side takes it.

Saturation flag (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revisions B and C, bit 7 of status word 0 is a sticky flag, cleared by
``rst_n``. It is set by an output sample that is valid, not bypassed, and
whose I or Q part was clamped by the summer, at the clock edge on which that
sample appears on ``tx_out_*``. It is cleared in the cycle in which READ_STATUS copies it into
the response, and a saturation that arrives in that same cycle leaves it set,
so no event is lost between two status reads. The response carries the flag
as it stood before the copy edge, so a saturation at that edge is reported by
the next READ_STATUS, and every saturation is reported exactly once.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - WRITE_TABLE and the sample stream
     - writes go to the shadow bank and never reach an output sample before
       a SWAP
   * - WRITE_TABLE then SWAP
     - SWAP waits for the last entry; every entry is in the new bank
   * - READ_CAPTURE of a filling buffer
     - status 3, no data
   * - ARM_CAPTURE while either capture fills
     - both restart at the new edge ``S``; the old samples are lost
   * - READ_CAPTURE then ARM_CAPTURE
     - executed in order: every sample of the read is taken before the
       capture restarts
   * - ARM_CAPTURE, feedback domain in reset
     - status 4, no capture starts
   * - ``fb_rst_n`` during a feedback capture
     - feedback buffer ABORTED, output capture goes on
   * - READ_STATUS and a saturation (B, C)
     - see the saturation flag
   * - SWAP with ``truncate`` between two active sets (C)
     - the bank toggles and the index mode is kept
   * - SWAP with ``enter_bypass`` and WRITE_TABLE (C)
     - SWAP waits for the last entry as usual; the entries stay in the
       shadow bank, which the next SWAP with ``enter_bypass`` clear makes
       active
   * - READ_STATUS after a SWAP (C)
     - bits 0, 1 and 9 show the state after the SWAP

Resets
------

Both resets assert asynchronously and are released through a synchronizer
in their own clock domain. Each domain also sees the other domain's reset
through a plain two-flop synchronizer, for assertion and release, and uses it
as a synchronous clear of its side of the feedback FIFO and of the capture
handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n``
     - Clears every core-domain register: bypass on, bank 0, index mode 0
       (revision C), both buffers
       IDLE, counts and flags zero, packet unit idle with any command in
       progress lost. ``tx_out_valid``, ``cfg_ready`` and ``rsp_valid`` are
       low. The feedback domain clears its side of the FIFO and the capture
       handshake. Table and capture memory contents are kept but not trusted.
   * - ``fb_rst_n``
     - Clears the feedback input register and the FIFO's write side. The
       core domain clears the FIFO's read side and the capture handshake,
       marks a filling feedback buffer ABORTED and answers ARM_CAPTURE with
       status 4 until the release is seen. The overflow flag is cleared. The
       sample path, the tables, the packet interface and the output capture
       go on.

``tx_out_valid``, ``cfg_ready`` and ``rsp_valid`` fall at most 8.5 ns after
``rst_n`` falls, whether ``clk`` runs or not, and stay low while it is low.
Until then they may still show their last value. The time runs from the
``rst_n`` pin through the core reset synchronizer's asynchronous clear, the
reset tree and the output registers' clear to the pins, and static timing
bounds it at the slow corner with the derates on every level (8.19 ns at
worst, A0's ``cfg_ready``).

While a domain is in reset its inputs are ignored: ``tx_in_*`` and
``cfg_*`` while the core is in reset, ``fb_*`` while the feedback domain is.
The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises (the third when the synchronizer resolves late). The first input
sample after that is the one registered at the first ``clk`` edge after the
synchronized release.

Each reset must be held low for at least 8 cycles of the slower of ``clk``
and ``fb_clk``, with both clocks running. That covers the three edges that
the other domain needs to see the reset, so that both sides of the FIFO are
clear at once, and every pipeline register is cleared asynchronously. A
reset given while ``fb_clk`` is stopped clears the core domain, and the
feedback side is cleared when ``fb_clk`` runs again with the reset still
seen.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass the reset ports
straight through and every clock gate is open. ``scan_en`` selects shift.
The tester holds ``rst_n`` and ``fb_rst_n`` high while it shifts.
Eight chains run on ``clk`` and one on ``fb_clk``. Scan is not a functional
feature and is held off (``scan_en`` and ``test_mode`` low) in normal
operation.

Derivative dpd5
---------------

``dpd5`` is revision C's function at ``NUM_TERMS`` = 5, for a power amplifier
that needs a longer memory. Its top module and cell are named ``dpd5``; its
ports, clocks, modes, commands, responses, resets and test mode are those of
``dpd`` above, and its latency stays 17 cycles. Every rule above that is
written with ``NUM_TERMS`` holds with 5. This section gives what differs.

Terms
~~~~~

Four aligned taps and the lagging cross term::

    y[n] = x[n] G0(i[n]) + x[n-1] G1(i[n-1]) + x[n-2] G2(i[n-2])
         + x[n-3] G3(i[n-3]) + x[n] G4(i[n-1])

where ``i[n]`` is the index of ``x[n]`` in the index mode of revision C.
The summer adds the five products, then rounds and clamps as above.

Tables
~~~~~~

There are five tables, numbered 0 to 4, each with two banks of 256 entries.
Table ``k`` holds the gains ``G_k`` of the equation, so table 4 holds the
cross term's gains. WRITE_TABLE names tables 0 to 4 in bits 27:25; a command
with ``table*256 + start + count`` above 1,280 is out of range, as are tables
5 to 7.

A full reload is one WRITE_TABLE with start 0 in table 0 and count 1,280,
that is 1,281 words with the header. With ``rsp_ready`` and ``cfg_valid``
held high it takes at most 256 x 5 + 76 = 1,356 cycles from the edge that
transfers the header to the edge that transfers the response header.

Status
~~~~~~

Bits 18:16 of status word 0 read 5. Bits 0, 1, 7 and 9 are the bank bit,
bypass, the saturation flag and the index mode, as in revision C.

Bank and index mode
~~~~~~~~~~~~~~~~~~~

The index of ``x[n]`` addresses table 0 for ``y[n]``, tables 1 and 4 for
``y[n+1]``, table 2 for ``y[n+2]`` and table 3 for ``y[n+3]``. Each index
therefore serves four outputs, one more than at four terms, and the index
mode may change only when bypass ends, as in revision C (*SWAP fields,
revision C*).

Let a SWAP with ``enter_bypass`` clear be taken in bypass at edge ``T``, the
edge from which bit 1 of status word 0 reads 0. When every earlier response
has been transferred, ``T`` is the edge after the one that transfers the
SWAP header. Then ``y[T-5]`` and every
earlier output are bypassed, and ``y[T-4]`` is the first output computed
from the tables: all five of its terms read the bank made active by that
SWAP, with all four of its indices ``i[T-4]`` to ``i[T-7]`` in the index
mode that the SWAP loaded. At four terms, revision C's first computed output
after such a SWAP is ``y[T-5]``.

Every other rule of *SWAP fields (revision C)* holds: each SWAP switches the
output stream on one sample, each output is either bypassed or computed from
one bank in one index mode on all five terms, and the switches of successive
SWAPs happen in their order.

Revision D
----------

Revision D is revision C's function at lower power, laid out anew on all
layers in A0's chip slot. Its top module and cell stay ``dpd``. Every port,
its side, pin and timing budget, every command, response and status word,
the latency of 17 cycles, the reload bound, the reset behaviour, bypass, both
index modes, captures, scan and test mode are those of revision C above.
Every output port of D carries the same value as C's in every cycle, from
the same inputs and the same reset.

What changes is inside the block and is invisible at its ports:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - change
   * - capture
     - The first sample of a pair waits in a register, and the word of two
       samples is written once, in the cycle after the second sample, with
       the write mask open and ``A_REN`` low. A read fetches a word once
       and answers the other half from its read register until the memory
       is written again. The memories' address, data and mask pins hold
       still outside access cycles.
   * - sample delay line
     - Stages 1 to 8 and 12 to 15 are rings of clock-gated entries read
       through a multiplexer. The stage 9 to 11 taps and the cross-term
       copy stay registers.
   * - tables
     - A table is not read while ``table_bypass`` is set for the sample that
       addresses it, and its gain register then holds. The write port's
       pins hold still outside writes.
   * - packet unit
     - The configuration input register, the skid buffer, each place of the
       response queue and ``rsp_data`` load behind clock gates, only when
       they take a word.
   * - capture count and feedback input
     - The upper 28 bits of the sample count load on a carry, and the
       feedback sample registers only while a capture runs.

Note that ``cfg_valid`` in D opens the clock gate of the register that takes
``cfg_data``, so it is used ahead of a register, as ``rsp_ready`` is. Its
path to the gate is timed against the port's budget of 3.9 ns. The last word
of a capture is written one edge after its buffer shows done, and a read
reaches the memory two edges after that edge at the earliest.

Power
~~~~~

D's power is judged by sign-off's power check on the testbench's workload
run, the run on which C was judged: the whole run with no window, at the
typical corner and 8.695 ns. It must be at most 62.9 mW, 20% below C's
78.6 mW. Sign-off prices an SRAM's clock energy from each enable pin's own
probability of being high. The block's own count of each macro's joint
enable states at every clock edge of the same run is priced from the macro's
Liberty, and where it exceeds sign-off's figure for a macro, the difference
is added to the power check, for C's baseline as for D.

Derivative dpd_e
----------------

``dpd_e`` is revision D's design for a smaller slot. Its top module and cell
stay ``dpd``. Every port, its timing budget, every command, response and
status word, the latency of 17 cycles, the reload bound, the reset
behaviour, bypass, both index modes, captures, scan and test mode are those
of revision C above, and every output port carries the same value as C's in
every cycle, from the same inputs and the same reset, as in revision D.

What changes inside, beyond revision D, is the capture memory:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - change
   * - capture buffers
     - Each buffer is one SRAM of 1,024 words of 64 bits. Sample ``k`` of a
       buffer is half ``k[0]`` of word ``k[10:1]``. The address pins are 10
       bits wide.
   * - held word
     - The word last read stays in its read register and answers a read of
       either half until its own buffer is written.

The outline differs from A0's and is ``dpd_e``'s own: an L in a box of
2,400 x 1,277.64 um with the notch at the north-east corner, a third of the
box's width and two fifths of its height. The pins keep their edges:
``tx_in_*`` on the west edge, ``tx_out_i`` on the notch's south edge,
``tx_out_q`` and ``tx_out_valid`` on the notch's west edge, and every other
port on the south edge under the leg, with ``clk`` east of the table block.

Area and power
~~~~~~~~~~~~~~

The die's bounding box must be at most 3,073,000 um2. Power is judged as for
revision D, on the testbench's workload run at the typical corner and
8.695 ns, with the block's own count of each SRAM's joint enable states
added where it exceeds sign-off's figure. It must be at most 62.9 mW.

Revision D1
-----------

Revision D1 is a metal-only stepping of revision D, and the chip takes it in
D's place. Its top module and cell stay ``dpd``. Every port, budget, command,
status word and timing figure is D's. Every output port carries the same
value as C's in every cycle, from the same inputs and the same reset, except
for a feedback buffer whose last samples meet a feedback reset, as below.

The steppings ``dpd5_1``, ``dpd_e1`` and ``dpd_135_1`` make the same change
on ``dpd5``, ``dpd_e`` and ``dpd_135``, and replace them. Each keeps its
base's top module, cell, ports, function and clock period, and this section
holds for each with ``clk`` and ``fb_clk`` at that period.

Feedback buffer at a feedback reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``t0`` be the fall of ``fb_rst_n`` and e1, e2, e3 the first ``clk``
edges after ``t0``. The core domain sees the reset at e3, or at e4 when its
synchronizer resolves late. The FIFO's read side takes a waiting sample at
every edge up to and including the last edge before the core domain sees the
reset, and the capture counts each sample one edge after it is taken.

* A feedback buffer ends DONE when its 2,048th sample is counted at an edge
  where the core domain has not yet seen the reset.
* Otherwise it ends ABORTED at the edge where the core domain sees the reset.
  A sample counted at that edge still adds to the count and is stored, so an
  ABORTED buffer can show a count of 2,048.
* A sample is written into the FIFO at the ``fb_clk`` edge after the one at
  which the feedback input register takes it. Let ``n`` be the number of
  ``clk`` edges between a sample's FIFO write and ``t0``. A sample with ``n`` of 3 or more is counted while the core domain
  has not seen the reset. One with ``n`` of 2 is taken at e2 and counted at
  e3, the aborting edge. One with ``n`` of 1 or 0 never reaches the read
  side, because the write pointer is cleared before the core domain samples
  it. A synchronizer that resolves late can move each bound by one edge.
* A buffer is therefore DONE only if its 2,048th sample entered the FIFO
  three ``clk`` edges or more before ``t0``. With ``n`` of 2 it ends ABORTED
  at 2,048, and with a smaller ``n`` it ends ABORTED with the samples counted
  up to e3 (2,046 when a sample arrives in every ``fb_clk`` cycle and the
  fall follows the last write at once).
* Every sample that a buffer holds, DONE or ABORTED, is a sample that the
  block received at ``fb_i`` and ``fb_q`` while the buffer filled, in order.

FIFO storage and the write side's reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - levels with the erratum
     - D1 and the steppings
   * - storage words, 8 of 33 bits
     - cleared by the feedback reset
     - no reset, data qualified by the pointers
   * - entry clock gate enables
     - write decode
     - write decode, forced low by ``fb_rst_n`` at its pin
   * - pointers, tag, count and buffer state
     - reset
     - reset, as in the base

A word that the read side may still take is therefore never changed by a
reset that the core domain has not yet seen. The enables take ``fb_rst_n``
ahead of the feedback reset synchronizer. Its fall reaches every enable
before the reset clears any register that forms an enable or a word
(``write_binary``, ``capturing``, ``sample_valid``, ``tag`` and the sample
registers), at the slow and fast corners. While ``fb_rst_n`` is released and
the synchronizer still holds the write side, ``write`` is low, so the
enables stay low. Scan and test mode are the base's: ``test_mode`` holds every
entry gate open, and the storage flops stay on their chains.
