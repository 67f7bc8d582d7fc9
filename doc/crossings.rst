Colfax-TBU crossing inventory
=============================

Colfax-TBU has two clocks, ``clk_tbu`` (1176 ps, or 1000 ps in the 1000 MHz
grade) and ``clk_fab`` (2000 ps), which are asynchronous to each other. The
slices are entirely on ``clk_tbu``, and every crossing between the two clocks
is in the top's west end, in the register block ``u_regs`` and the reset block
``u_rst``. The register block reaches the ``clk_tbu`` registers through a
four-phase handshake (*Colfax-TBU plan*, Clocks and resets). The request and
acknowledge cross as levels through two-flop synchronizers, and the address
and data cross as held registers that are read only after the synchronized
level says they are stable.

Inventory
---------

Instance names are paths below ``colfax_tbu``. A synchronizer's two stages are
its ``stage1`` and ``stage2`` registers.

===  ===========  ===============================  =====  ======================  ==================================  ==================================
Row  Direction    Signals                          Width  Mechanism               Launched by                         Received by
===  ===========  ===============================  =====  ======================  ==================================  ==================================
X1   fab to tbu   Request of the handshake         1      Two-flop synchronizer   ``u_regs.cross_request``            ``u_regs.u_req_sync``
X2   fab to tbu   Word address, write flag, write  43     Held while the request  ``u_regs.cross_word``,              ``u_regs.cfg_valid``,
                  data (10 + 1 + 32)                      is high, taken after    ``u_regs.cross_write``,             ``u_regs.cfg_write``,
                                                          X1                      ``u_regs.cross_wdata``              ``u_regs.cfg_addr``,
                                                                                                                      ``u_regs.cfg_wdata``,
                                                                                                                      ``u_regs.tbu_slice``
X3   tbu to fab   Acknowledge of the handshake     1      Two-flop synchronizer   ``u_regs.tbu_ack``                  ``u_regs.u_ack_sync``
X4   tbu to fab   Read data and error (32 + 1)     33     Held while the          ``u_regs.tbu_rdata``,               ``u_regs.bus_rdata``,
                                                          acknowledge is high,    ``u_regs.tbu_error``                ``u_regs.bus_resp``,
                                                          taken after X3                                              ``u_regs.bus_ready``,
                                                                                                                      ``u_regs.bus_state``
X5   tbu to fab   ``clk_tbu`` out of reset         1      Two-flop synchronizer   ``u_regs.tbu_run``                  ``u_regs.u_tbu_run_sync``
                  (``STATUS.TBU_RUN``)
X6   port to tbu  ``rst_tbu_n``                    1      Reset synchronizer      ``rst_tbu_n`` port                  ``u_rst.u_tbu_rst_sync``
X7   port to fab  ``rst_fab_n``                    1      Reset synchronizer      ``rst_fab_n`` port                  ``u_rst.u_fab_rst_sync``
===  ===========  ===============================  =====  ======================  ==================================  ==================================

The reset synchronizers assert with their input and release on the second
clock edge after it. The ``clk_tbu`` half of the handshake only follows the
request, so it needs no view of the ``clk_fab`` reset, and no synchronizer
carries it.

Level and hold rules
--------------------

Every single-bit level is held for at least two cycles of the clock that
receives it.

* The request (X1) stays high until the synchronized acknowledge is seen, so
  it is high for at least four ``clk_tbu`` cycles.
* The acknowledge (X3) stays high until the synchronized request is seen low,
  which takes at least two ``clk_tbu`` cycles after the request falls, and the
  request falls only after the acknowledge has been seen in ``clk_fab``.
* ``TBU_RUN`` (X5) changes only when ``clk_tbu`` enters or leaves reset, and a
  reset lasts at least 16 cycles of the slower clock (*Colfax-TBU interface*,
  Clocks and resets), that is at least 32 ns, 16 ``clk_fab`` cycles.

The held data of X2 is loaded at the edge at which the request rises and does
not change until the acknowledge has been seen and has fallen again. The held
data of X4 is loaded at the edge at which the acknowledge rises and does not
change while it is high, even when ``clk_tbu`` is reset, because
``u_regs.tbu_ack`` has no reset and the read data changes only while the
acknowledge is low.

Reset rule
----------

Each half of the handshake is reset only while both domains are in reset, as
at power-on, so that the reset of one domain never cuts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Clock
     - Reset
   * - ``u_regs.cross_request``, ``u_regs.cross_word``,
       ``u_regs.cross_write``, ``u_regs.cross_wdata``, ``u_regs.u_ack_sync``
     - ``clk_fab``
     - While the synchronized ``rst_fab_n`` is asserted and the synchronized
       ``TBU_RUN`` is low
   * - ``u_regs.tbu_ack``
     - ``clk_tbu``
     - None
   * - ``u_regs.tbu_rdata``, ``u_regs.tbu_error``
     - ``clk_tbu``
     - None. Cleared while ``clk_tbu`` is in reset and the acknowledge is low
   * - ``u_regs.tbu_run``
     - ``clk_tbu``
     - Low while ``clk_tbu`` is in reset
   * - ``u_regs.u_req_sync``
     - ``clk_tbu``
     - None
   * - ``u_regs.u_tbu_run_sync``
     - ``clk_fab``
     - None

During a reset of ``clk_fab`` alone the ``clk_fab`` half finishes any open
handshake and drops the answer, so a write cut by that reset lands whole.
During a reset of ``clk_tbu`` alone the ``clk_tbu`` half answers every request
at once with ERROR and changes no configuration register, and a slice access
that was under way when the reset came is answered with ERROR too. The two
synchronizers without a reset must keep following their sources while their
own domain is in reset, and they settle two edges after their sources are
reset. The AHB slave (``u_regs.bus_*`` and ``u_regs.held_*``) is reset by
``rst_fab_n`` alone.

Constraints
-----------

Every row is constrained in the functional mode by a ``set_max_delay`` of at
most one ``clk_tbu`` period (1.176 ns, or 1.0 ns in the 1000 MHz grade) with
``-ignore_clock_latency``, from the launching register (or the reset port) to
the first register that receives it, and by a ``set_false_path -hold`` on the same paths. The clocks are not put
in asynchronous clock groups, because groups would override the maximum
delays.

One period is enough for the held data. The data is launched no later than
its level, and the level passes both synchronizer stages before the receiving
register is enabled, so the data has at least one destination cycle more than
the limit to arrive. For a synchronizer the limit keeps the wire from eating
into the time that its first stage has to settle. No hold check is made,
because a receiving register never captures in the cycle in which its data
changes.

No other path between the clocks exists. Scan does not add one, because no
chain crosses a clock domain.

Comparison with the crossing check
----------------------------------

The ``[[crossing]]`` entries of the top's sign-off configuration are this
table, row for row, with the same instance names: scheme ``synchroniser`` for
X1, X3 and X5, ``qualified`` for X2 and X4, and ``reset`` for X6 and X7.
The crossing check searches the final netlist in every mode. It fails on a
crossing that no entry takes, so a crossing outside this inventory can't pass,
and it fails on an entry whose names match nothing, so a row that no longer
exists can't stay. A change to a crossing changes this table and the entry in
the same commit.

The crossing check of r05 ran before the top's sign-off configuration held
these entries, and failed on all 125 crossings for want of an entry. The
entries were then written from this table, and a run of the crossing and
structure checks on the same layout found every one of the 125 crossings
under a listed entry. A whole sign-off run with the entries is still to come.

The check does not judge pulse width, data stability or reconvergence. These
are covered in the testbench (*Colfax-TBU verification plan*) by the bench runs
``+test=tbu_reset`` and ``+test=fab_reset``, which make register accesses
under each reset alone, and ``+test=crossing``, which runs register traffic
with ``clk_fab`` at 1.3, 2.0, 3.7 and 9.1 ns.
