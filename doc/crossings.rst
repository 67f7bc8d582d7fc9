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
     - None. Cleared while ``u_regs.tbu_run`` is low and the acknowledge is
       low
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
reset. The AHB slave's state (``u_regs.bus_*``) is reset by ``rst_fab_n``
alone. The address phase that it holds (``u_regs.held_*``) has no reset,
because it is read only in ``BUS_HOLD``, which the same edge loads.

Resets inside a cycle
---------------------

The synchronized resets are asserted without a clock. The synchronizers
``u_rst.u_tbu_rst_sync`` and ``u_rst.u_fab_rst_sync`` clear their output
stage as soon as their input falls, and the slices' reset stages
``u_rst.u_slice<i>_rst`` follow the ``clk_tbu`` synchronizer in the same way.
A synchronized reset therefore falls at any point of a cycle, and at the next
edge each flop sees it or not, by its own path. Simulation without delays
can't show this, because there every flop sees the reset at the same edge.

The rule is that no register's enable or data may depend on an asynchronously
asserted reset unless that reset also resets the register. A register that
the reset resets takes its reset value or its next value at that edge, and the
reset, which lasts at least 16 cycles, clears it at the next edge. A register
that the reset does not reset must take the same value whichever side of the
edge the reset falls. Its launch and answer decisions are therefore taken
from signals synchronous to its clock.

* The request and its held word, write flag and data (X1, X2) are loaded
  under ``u_regs.cross_launch``, which reads only the AHB slave's registers,
  the synchronized acknowledge and the synchronized ``TBU_RUN``. A request
  whose launch falls on the first edge of a ``clk_fab`` reset is launched
  whole, and its write lands whole.
* The acknowledge, error and read data (X3, X4) are loaded from
  ``u_regs.tbu_run``, the registered copy of the ``clk_tbu`` reset, and from
  the slice's answer. Until ``u_regs.tbu_run`` falls an answer comes from the
  slice, after it an ERROR.
* A register that such a decision reads must not be cleared in part while
  the decision can still act on it. This is why ``u_regs.held_*`` has no
  reset. A reset seen by some of its bits and not by ``u_regs.bus_state``,
  which stays in ``BUS_HOLD``, would let the next cycle launch a word made of
  both.

The synchronized resets are still terms of the logic in the places below.
None of them loads a register that outlives the reset with a value that
depends on the side of the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Term
     - Registers or ports it reaches
     - Why it is sound
   * - ``rst_fab_n`` in ``u_regs``
     - ``u_regs.bus_*`` (reset), ``ahb_hreadyout`` and ``ahb_hresp`` (ports)
     - Every register it reaches is reset by it. The ports are forced from
       the first edge of the reset. ``ahb_hreadyout`` comes back as
       ``ahb_hready``, but it is already high in ``BUS_IDLE``, the only state
       in which ``ahb_hready`` opens an address phase.
   * - ``rst_fab_n`` or ``TBU_RUN`` in ``u_regs`` (the reset of the
       ``clk_fab`` half)
     - ``u_regs.cross_*``, ``u_regs.u_ack_sync``
     - It acts only while the synchronized ``TBU_RUN`` is low. The ``clk_tbu``
       half then starts no access, and a request that it saw in its reset
       holds an ERROR acknowledge until the request falls, so the held fields
       are not read while they are cleared.
   * - ``rst_tbu_n`` in ``u_regs.tbu_start``
     - ``u_regs.tbu_busy``, ``u_regs.tbu_slice``, ``u_regs.cfg_*``
     - They are reset by it. A ``cfg_valid`` loaded at the reset's first edge
       reaches a slice whose own reset clears what the access changed one or
       two edges later, and the transfer ends with ERROR.
   * - ``rst_n`` in the clock-gate enables of ``u_walkq``
     - Slot and walk-ID fields of ``u_walkq``
     - They are reset by it, and each is read under a valid bit that it
       resets.
   * - ``rst_n`` in ``u_walkq`` and ``u_inv``
     - ``walk_req_valid``, ``walk_rsp_ready``, ``inv_req_ready`` (ports)
     - Ports only. The TCU's side is reset with the ``clk_tbu`` domain.
   * - The slice's ``rst_tbu_n`` in ``m_req_ready``
     - ``m<i>_req_ready`` (port), and through the accept the slice's input
       valid bit, response-buffer count, tail and ready
     - The slice's registered reset clears them at the next edge or the one
       after. In between, the port reset itself clears the response and
       walk-request valid bits, and the top takes no configuration answer,
       because ``u_regs.tbu_run`` has fallen.
   * - The slice's ``rst_tbu_n`` as ``port_rst_n``
     - ``rsp_valid`` of ``slice_rsp``, ``walk_valid`` and ``walk_busy`` of
       ``slice_miss``
     - They are reset by it.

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
with ``clk_fab`` at 1.3, 2.0, 3.7 and 9.1 ns. The unit bench ``make
unit-regs-edge`` holds the register block to the rule of `Resets inside a
cycle`_.
