Run r20: the patched bench against a second mutant draw
=======================================================

Run r18 noted that a draw of mutants other than sign-off's
(``signoff run ... --only mutants --seed 3``) left 10 survivors on the
patched copy, 7 of 30 and 3 of 20 in control logic, all in logic that
release 1.0 already had.  Each got a better test in the patched bench
(``eco/mute.patch``, after release 1.1; the 1.0 bench in ``tb/`` stays as
it is).  The new checks are rules of the specification:

* a monitor of the register port: no ``BVALID`` or ``RVALID`` without a
  transfer taken, and no second address or data taken before the last
  response, with back-to-back writes and reads whose responses are held
  back (run ``registers``)
* a lane sends false marker words while its reset holds it, and none may
  be written (run ``port_resets``, with a fifth lane reset)
* lanes 1 and 2 overflow too, each after ``STATUS`` is cleared (run
  ``lane_stops``)
* a coarse delay with bit 7 set (run ``delay``)

.. list-table::
   :header-rows: 1

   * - Survivor of the draw with seed 3
     - Now
   * - ``mbrc_delay_line.sv:60``, ``u_delay3`` delay bit 7 stuck at 0
     - caught by ``delay``: band 3's samples differ from the model
   * - ``mbrc_lane_rx.sv:60``, ``u_lane_rx1`` overflow reset stuck
     - caught by ``lane_stops``: lane 1's buffer entry read back wrong
   * - ``mbrc_reset_sync.sv:11``, ``u_lane_rx1`` catch flop stuck at 1
     - caught by ``port_resets``: ``EVENTS`` reads 6, expected 5
   * - ``mbrc_axi_regs.sv:172``, ``AWREADY`` ignores the held address
     - caught by ``registers``: a write address taken while the last write
       awaits its response
   * - ``mbrc_axi_regs.sv:454``, ``ar_held_q`` inverted
     - caught by ``trigger`` and ``registers``: ``RVALID`` high with no
       read taken
   * - ``mbrc_lane_rx.sv:62``, ``u_lane_rx2`` full test stuck (control)
     - caught by ``lane_stops``: lane 2's buffer overwritten without an
       overflow
   * - ``mbrc_output.sv:18``, ``out_valid`` loses its core reset
     - not caught: ``out_valid`` then falls at the 4th ``core_clk`` edge
       after ``core_rst_n`` falls, which the specification allows ("no
       later than the 4th rising edge"), and waits for a new alignment
       either way
   * - ``mbrc_clock_gate.sv:9``, pipe 0's gate always open
     - not caught: it only costs power, since every register that keeps
       state between samples has its own load enable
   * - ``mbrc_delay_line.sv:125``, ``u_delay2`` pre-load every cycle
       (control)
     - not caught: the value is used only at the next word, and the last
       load before it is the right one, because the core reads at most
       once every four cycles
   * - ``mbrc_lane_rx.sv:61``, ``u_lane_rx1`` empty flag set where it
       should clear (control)
     - not caught: it differs only with a stale read pointer, which every
       reset and flush clears before the lane is ready; this rests on
       reading the flush handshake and on all twelve runs passing with the
       mutant, not on a proof

With seed 3 the bench now catches 28 of 30 and 18 of 20, within the bars,
and with sign-off's draw still 30 of 30 and 20 of 20.  Coverage is 99.7%
of lines and 99.05% of branches, and the twelve runs take 12.6 s together
in Verilator (9.0 s before).  Each new check was seen to fail on the
mutant that it answers.  The register port monitor samples 7/16 of a core
period after the bench drives, since some requests are driven late in
the cycle; a request that changed later than that would escape it.
