Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the
requirements and the plan. They worked concrete cases through it and reported only faults that they
could show with a failing case. A second reading of the plan against the requirements added S1 to S3.
Every finding below changed the plan or the specification, and the last column names the test or run
that covers it, with its state on the last runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beat b in bank b mod 2, restarting at every codeword: bank 0 takes 28 writes and 28 reads in 55
       cycles, beat 54 and the next beat 0 meet in bank 0, and the skid grows by a beat per codeword
       until it overflows in the fifth.
     - high
     - Beat b of codeword n in bank (b + n) mod 2, each slot keeps its starting bank, reads follow the
       same rule, one skid register, a write waits at most one cycle.
     - Bench runs ``workload`` (back to back) and ``gaps`` (gaps at every beat position, early starts)
       with the skid assertions in ``fec_cw_buffer``. Passes.
   * - R2
     - An all-zero pattern whose tile gates its registers leaves a stale or empty locator, and gating the
       weight accumulators reports weight 0 and count 0 for a word fixed by one flip.
     - high
     - On ``disp_zero`` the tile writes locator 1 and evaluator 0 and gates only the processing elements
       and the locator evaluation, and weight and count keep running from the tags.
     - Bench run ``workload``: an error-free word after an errored one, and one error on the weakest
       symbol whose second choice is right, with ``out_count``. Passes.
   * - R3
     - The kit's ``fakeram_256x64`` model ORs each write into the old word and reads X after an idle
       cycle, so the ninth codeword in a slot reads back the OR of two codewords.
     - high
     - The project's own plain-overwrite model in RTL and netlist simulation, and ``rd_out`` is read only
       in the cycle after a read.
     - Bench run ``workload`` with more codewords than slots, on RTL and netlists. Passes on RTL and, in the tile's gate-level runs, with the tile's netlists.
   * - R4
     - The readout of codeword n+1 overlaps the burst of codeword n, and up to four tracked sets are
       alive at once.
     - medium
     - A shadow coefficient set swapped at ``out_start`` and a four-entry per-codeword queue.
     - Bench run ``workload``: errors in the last and first beats of consecutive codewords. Passes.
   * - R5
     - A core reset clears the 576-bit bus stage and drops the neighbouring port's cells.
     - medium
     - The bus stage has no reset.
     - Bench run ``core_reset``: ``bus_out`` checked every cycle through the reset. Passes.
   * - R6
     - A core reset during a counter snapshot cuts the handshake, so the ring misses it, sees it twice, or
       samples a changing register.
     - medium
     - The holding register has no reset, and the ring side ignores the handshake while the core is in
       reset and restarts it afterwards.
     - Bench run ``snapshot_reset``: a core reset in each cycle of a snapshot transfer. Passes.
   * - R7
     - Beat 54 has no partner in the reliability store, so its word is never written before the Chien
       search needs it after a pause.
     - low
     - The last beat is written as a half word and pairing restarts at every start.
     - Bench run ``noncodeword``: an error in degrees 3 to 0 followed by a long idle gap. Passes.
   * - R8
     - The first tile outline holds the synthesized cells at 58% only before scan, tree and repair, so the
       routed tile would sit at 66 to 76%.
     - high
     - The tile is sized for its routed area.
     - Run: utilization of the routed tile. Closed: the tile's outline was narrowed to 132.084 um and the
       routed tile sits at 58.5% (run 13), which the layout check holds.
   * - R9
     - The top needs about 40,000 cells of its own, not 18,000.
     - medium
     - Budget corrected, syndrome and corrector zones widened.
     - Run: first synthesis counted by unit. Done in run 01: the top counts 60,177 cells, more than the corrected 40,000. Flat synthesis now maps it to 52,705 logic cells, within the size limit of 54,000 (run 12); the excess over the estimate stays in the pending list.
   * - R10
     - The bus budgets left about 375 ps and 325 ps for the wire, not 390 ps.
     - low
     - Figures corrected.
     - Run: signed-off timing of the ``bus_in`` and ``bus_out`` paths at SS. Closed: on the routed top after its ECO stage, sign-off's setup and port budget items pass at SS, and flat timing meets setup by 4.8 ps (run 16); on the signed-off top (fifth ECO round) sign-off's setup slack is +8.4 ps and flat timing's +7.4 ps at SS (run 18). The routed layout before the ECO missed by 45.3 ps on repeaters sized for placement estimates. The top rebuilt from a clean checkout after the same five rounds meets setup at SS by 11.4 ps in sign-off (run 19), where other checks fail it; after its eighth ECO round it is signed off, with setup at SS +10.2 ps in sign-off and in flat timing (run 20). The single-pass flow rebuilt from an empty build folder with its two planned ECO rounds meets setup at SS by 2.8 ps in sign-off and in flat timing (run 27), short of the project's +10 ps aim; that path runs inside the front end (``u_front.u_ingress.beat_last`` to ``u_front.u_syndrome.term_q[280]``), and the bus paths' worst item is output setup at SS, +26.0 ps to ``bus_out[436]``.
   * - R11
     - Selection and readout cannot finish by E+136 with flop-to-flop crossings both ways.
     - low
     - Readout moved to E+120 to E+139, first output at about E+143.
     - Bench run ``workload``: latency from E to the first output beat. Passes: E+164, constant.
   * - R12
     - A failed decode leaves terms above degree 15 in the riBM registers, so a degree check over the 16
       locator registers can accept an invalid pattern.
     - low
     - The degree check reads every register above degree 15 too.
     - Bench run ``noncodeword``: words with 16 to 20 errors. Passes.
   * - S1
     - At full rate four completed codewords wait in the buffer and six starts follow on consecutive
       cycles. If every start takes a new slot, the sixth overwrites beat 0 of a completed codeword,
       which then leaves with ten wrong symbols and ``out_uncorr`` low.
     - high
     - The slot advances only when a 55th beat is taken, so an early start reuses the abandoned slot, in
       the codeword buffer and the reliability store alike.
     - Bench run ``gaps``: the same sequence of starts. Passes.
   * - S2
     - After a core reset the first codeword is compared partly with default and partly with programmed
       thresholds, because the core copies reload while it arrives. A ring write during a codeword does
       the same.
     - medium
     - Thresholds and enables are latched at the first beat, and ingress stays closed after a core reset
       until the configuration has reached the core.
     - Bench runs ``core_reset`` (a start in the first cycle after the reset), ``config`` and ``config_reset``. Passes.
   * - S3
     - A word with S0 nonzero and S1 to S29 zero gives a locator of degree 0 with no roots, so the tile
       reports it valid with weight 0 and it leaves uncorrected with ``out_uncorr`` low.
     - high
     - Validity also needs the locator degree to equal the key equation's length L = 15 - k/2.
     - Model unit test and bench run ``noncodeword``. Passes.
