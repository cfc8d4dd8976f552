First synthesis and the choice of CHIEN_PAR
===========================================

Run: Yosys (``read_slang``, ``synth``, ``abc`` on the ASAP7 RVT SS Liberty) of each unit on its own, at
commit 8ec1d3c for the top's units and on the tile's RTL before commit f7e2701, then the flow's own
hierarchical synthesis (``make tile-synth``, ``make top-synth``) at commit ce7fd75.

The requirements estimate the tile at 26,000 cells at P = 12 and accept P from 10 to 16. The first
mapping of the tile gave:

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Area (um2)
     - Flops
     - fec_kes
     - fec_chien
     - fec_result
   * - 10
     - 29,280
     - 4,370
     - 3,003
     - 21,983
     - 5,148
     - 2,146
   * - 12
     - 30,004
     - 4,503
     - 3,082
     - 21,988
     - 5,933
     - 2,162
   * - 16
     - 31,315
     - 4,750
     - 3,245
     - 21,984
     - 7,319
     - 2,146

P = 10 comes nearest 26,000, so ``CHIEN_PAR`` was set to 10 (commit f7e2701). The key equation's 92
multipliers are most of the tile and do not depend on P.

The flow's synthesis then gave 33,840 cells for the tile (``fec_kes`` 24,851, ``fec_chien`` 5,565,
``fec_result`` 2,558; 4,655 um2) and 60,177 cells for the top's own logic, of which 9,942 are buffers
and inverters and 7,578 flops. The top's units from the first mapping were ``fec_corrector`` 21,464,
``fec_syndrome`` 8,900, ``fec_tracker`` 2,175, ``fec_rel_store`` 1,855, ``fec_walk`` 1,761,
``fec_cw_buffer`` 1,683, ``fec_ingress`` 1,579, ``fec_delta`` 1,559, ``fec_select`` 1,427,
``fec_sequencer`` 790 and ``fec_retry`` 186.

Against the plan, the tile is 35% larger in area than its 3,450 um2 (about 1,300 flops that the plan
did not count: the held pattern, the port flops and the two result banks), and the corrector is about
twice the plan's 9,000 to 12,000 cells, because each of its ten Forney lanes has its own inverter. The
tile outline was resized from this (run 02). The root-only corrector was not built, so the top stays at
this size for now.
