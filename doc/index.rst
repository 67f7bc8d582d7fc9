Colfax-TBU documents
====================

Colfax-TBU is a four-slice prefetching translation buffer unit on ASAP7 at
850 MHz. Its specification is held in these documents.

==========================================  =====================================================
Document                                    Contents
==========================================  =====================================================
*Colfax-TBU interface*                      Ports, registers and the outcome wherever requests
                                            meet, enough to verify the block from
*Colfax-TBU plan*                           The design, the slice boundary, clocking, budgets and
                                            floorplan
*Colfax-TBU design review*                  Cases that broke the plan, with the decisions taken
*Colfax-TBU rebank record*                  The macro set after the 256x128 was withdrawn, and its
                                            placement
*Colfax-TBU crossing inventory*             Every crossing between ``clk_fab`` and ``clk_tbu``
*Colfax-TBU integration notes*              What the chip must provide around the block
*Colfax-TBU verification plan*              The testbench and its runs
*Colfax-TBU model check*                    The protocol models and what they found
*Colfax-TBU release notes*                  Releases 1.0 and 1.0.1, their commits, exit
                                            criteria and what went unchecked
==========================================  =====================================================
