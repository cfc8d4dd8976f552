Mutants: surviving mutants and the better workload
==================================================

Run: ``signoff run signoff/fec_top.toml --only mutants,coverage`` at commit c1743bb (18 minutes at
``-j 6``), then again at commit 711c11f (14 minutes at ``-j 8``).

The first run failed::

    FAIL  mutants      0 of 2 items passed, 1081 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught

Coverage passed (90% of lines and branches). Most survivors sat in tiles 3 to 7, for example
``g_tile[4].u_tile.u_result.bank[1].locator_q[57]`` stuck at 0 and GF product bits in the Chien search of
tiles 3 and 5. A mutant inside tile k shows at the ports only when tile k's pattern decides the
codeword, and the first workload had Chase winners at three walk steps only. One survivor,
``fec_retry``'s enable taken every cycle instead of at the first beat, needs ``RETRY_EN`` to change
between two back-to-back codewords.

The fix was in the tests alone. The workload grew from 40 to 148 codewords, in which every walk step
wins ten times in both result banks, with errors over all ten Chien positions, winners whose errors sum
to zero, and contests between two valid patterns decided by weight margins from +2 to -2. A new case,
``switch``, writes ``CONTROL`` inside a codeword so that ``RETRY_EN`` and ``CHASE_EN`` change for the
very next one.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - c1743bb
     - 22 of 30
     - 13 of 20
   * - 711c11f
     - 29 of 30
     - 18 of 20

Three survivors remain, and no test at the ports can reach them:

- Tile 7's degree reads d+8 for a true degree d of 0 to 7. Tile 7 tests a single flip, and whenever it
  decodes with d errors, step 0 decodes the same word with a change set inside tile 7's, so step 0
  wins or ties. The mutant cannot make an invalid pattern valid either, since that would need d+8 roots
  from a locator of degree d.
- Tile 3's root total also updates while ``valid4_q`` is low. The total is read one edge after the
  last stream cycle and cleared at the start of every stream, and streams are always 55 consecutive
  cycles.
- ``rd_active`` held high in the codeword buffer adds reads while idle that no output uses. A waiting
  write is then delayed one more cycle, but no beat is lost.

The catches of five mutants rest on random locator values, so another draw (``--seed``) may show new
survivors.
