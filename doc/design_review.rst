Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan found the
cases C1 to C5. Each row gives the failing case, its severity, the fix now in
the plan and the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A0 reads only ``mag[8:1]``, so synthesis removes the ``mag[0]`` flop
       and the last root step, and B would need 50 to 60 gates to rebuild
       them.
     - high
     - keep attribute on ``mag[0]``
     - netlist check on the synthesized and placed netlists, seen to fail
       on a netlist without the flop
   * - R2
     - A registered ``rsp_ready`` loses or repeats a word when it falls
       during READ_CAPTURE.
     - high
     - ``rsp_ready`` is the response register's load enable; ``cfg_ready``
       is registered with a two-entry skid buffer
     - bench run ``test=handshake``
   * - R3
     - A FIFO written all the time fills after about 1 ms with ``fb_clk``
       20 ppm fast and then drops samples, so captures hold gaps.
     - high
     - FIFO written only during a capture; overflow flag per capture;
       capture offset of one sample specified
     - bench run ``test=feedback`` (100 ppm fast and slow, an
       overfull FIFO)
   * - R4
     - The first stage list held 18 registers, not 17.
     - high
     - latency defined as register stages pin to pin; wire stage removed
     - ``FIGURE latency_cycles`` of the workload run and the goal
       ``bench_latency_cycles``
   * - R5
     - Holding ``scan_en`` in both modes leaves its buffer tree untimed.
     - high
     - ``shift`` holds only ``test_mode`` and gives ``scan_en`` an input
       delay
     - ``signoff run --early`` and the whole run in mode ``shift``
   * - R6
     - SWAP toggled the bank at the address stage but left bypass at the
       summer, so about seven samples with power-up gains reached the DAC.
     - medium
     - bypass sampled with the bank bit and carried with each sample
     - bench run ``test=datapath``
   * - R7
     - A feedback capture that never completes blocked every READ_CAPTURE
       until ``rst_n``.
     - medium
     - a state for each buffer; ARM_CAPTURE aborts a running capture;
       counts in status
     - bench run ``test=fb_loss``
   * - R8
     - A 200 um2 spare group on a 100 um grid needs 3 to 6% of the cell
       area.
     - medium
     - small group on a 140 um grid, full mixes only at the two change sites
     - spare-cell check on the placed design
   * - R9
     - At five terms the reload needs at least 1,281 cycles and a fifth
       table has no place in the table block.
     - medium
     - reload bound ``256*NUM_TERMS + 76``; outline redrawn before placement
       at five terms
     - ``FIGURE reload_cycles`` of the workload run
   * - R10
     - B's saturation flag would be set in bypass and on invalid cycles, and
       be unknown in four-state simulation with unwritten tables.
     - low
     - flag set only by valid samples outside bypass
     - bench run ``test=datapath`` (A0: bit 7 reads 0; B: the flag's
       cases under the B define)
   * - C1
     - Re-arming a running feedback capture let about five old FIFO samples
       open the new buffer, so the feedback offset differed from a first
       arm's.
     - high
     - each FIFO entry carries its capture's toggle value and the read side
       drops entries of an earlier capture; no pointer is cleared alone
     - bench run ``test=feedback``
   * - C2
     - ``fb_rst_n`` alone during a capture either spliced two captures or
       left the buffer filling for ever, depending on the toggle's parity.
     - high
     - either reset clears both ends of the toggle; the feedback buffer
       becomes ABORTED; ARM_CAPTURE answers status 4 while the feedback
       domain is in reset
     - bench run ``test=fb_loss`` (both parities)
   * - C3
     - The asynchronous clear of the FIFO read side by the feedback reset
       changed running core-domain logic inside its setup window.
     - high
     - the other domain's reset passes through a plain two-flop synchronizer
       and clears synchronously; its delay is in the minimum reset length
     - bench run ``test=reset_sweep`` (reset phase swept over the crossing)
   * - C4
     - Two ARM_CAPTURE commands in consecutive words moved the toggle for
       one period only, which the ``fb_clk`` synchronizer could miss.
     - medium
     - ARM_CAPTURE's response comes at least 16 cycles after its captures
       start, so toggles are always at least 16 cycles apart
     - bench run ``test=feedback``
   * - C5
     - The B saturation flag could lose an event that meets its clear.
     - medium
     - cleared in the cycle that READ_STATUS copies it; a saturation in
       that cycle leaves it set
     - specification; bench run ``test=datapath`` under the B define, with
       single clamps swept around the copy edge
