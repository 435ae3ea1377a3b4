Second mutant runs
==================

The draw is the same as in the last runs of *First mutant runs*, since it comes from each
expression's own text and the RTL has not changed since those runs. We traced every survivor through the
RTL to the pins. One of them now fails the top's ``reset`` run. The others change power only, or a state
that the design never reaches, and no bench that sees only the pins can catch them. Survivors are named
by their number in the draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - top
     - before, ``--only coverage,mutants`` with the benches of cceaedf
     - 27 of 30
     - 19 of 20
     - 8, 20, 26 and 106
   * - top
     - after, benches of de6ed64
     - 28 of 30
     - 19 of 20
     - 20, 26 and 106
   * - tile
     - before, whole sign-off run on the routed tile
     - 29 of 30
     - 18 of 20
     - 6, 106 and 108
   * - tile
     - after, benches of d2e832e (no tile case has changed since)
     - 29 of 30
     - 18 of 20
     - 6, 106 and 108

The runs after the change were:

.. code-block:: sh

   signoff run signoff/wga_top.toml --only mutants --out build/so/tests_top_mut2 -j 3
   signoff run signoff/wga_tile.toml --only mutants --out build/so/tests_tile_mut -j 3

The top run at d2e832e, before ``top_gaps`` gained its passes of n = 1, gave the same result. Every
bench run still passes (``--only lock,design,bench`` at both levels), and coverage is 99.6% of lines and
99.1% of branches at the top and 100% of both at the tile (``--only coverage``).

History entry marked valid after a reset
----------------------------------------

Top survivor 8 holds ``u_amax.gen_valid[0].mark_q`` at 1. The valid flops of each history group are
clocked only when the group's gate opens, and almost every opening comes with a clear or with a write to
that group, where ``mark_q`` is high anyway. The exception is the first edge after reset, since the gate
enable still carries the reset from the edge before. The mutant then ORs in ``mark_bit_q``, which has no
reset and still decodes the low six bits of the last entry written before the reset, so that entry of
the first group (entries 0 to 63) reads the memory's old values instead of zeros. A clear followed by a read of a neighbouring entry, the case proposed in the
first record, does not show it, because a clear reaches the valid flops at the same edge as its gate
opening.

``top_reset`` now ends with 200 idle cycles after a pass that writes entry 0, a reset, and a pass of
n = 1 on entry 0 whose values are about 2^-40 as large. Its trailer must carry the scale of its own amax.
With the mutant the run fails at the trailer:

::

   BENCH FAIL cycle 838: east.hex line 518 (segment 3 pass 0 word 96) expected data 005e0fff3331d6b3 last 1, seen data 00920fff3331d6b3 last 1

Slot compare of the open pass
-----------------------------

Top survivor 26 holds bit 0 of ``pass_slot`` at 1 in the compare with slot 3. While the open pass sits in
slot 2, slot 3 then counts as its own, and the rule at beat 16(n - 1) stops waiting for the pass in slot
3, which is three passes older. That can change ``w_ready`` only while slot 3's trailer is unready and
those of slots 0 and 1 are ready. Trailers become ready in pass order, so this never happens. The state is
not even reached: a trailer is ready in the west strip 24 cycles after its pass's last beat, and the two
passes in between take at least 32 beats. We checked both points on a copy of the RTL under ``build/``
with a monitor beside ``older_done``. In all twelve top runs the mutated and the real compare never gave
a different ``older_done``, and no pass was open in slot 2 while slot 3 was unready. The first record's
case, an older pass in slot 0 or 2 at beat 16(n - 1), doesn't reach it either. The sign-off tool's proof
does not finish on the whole top, so the mutant stays a survivor.

Clock gates held open
---------------------

Tile survivors 6 and 108, and top survivors 20 and 106, hold the tile's root clock gate open in every
cycle, through its test enable or through its enable register. Every register below the root gate has a
gate of its own, whose enable is loaded from a valid bit that the root enable also takes, so the root
gate never stops an edge that a register needs. Only power changes.

Product valid set by reset
--------------------------

Tile survivor 106 loads ``product_valid`` with 1 instead of 0 while ``reset`` is high. After each reset a
beat with accumulator 0, ``op_first`` low and ``op_last`` low then leaves the product stage one cycle ahead
of any beat taken after reset. It adds into accumulator 0 and never drains, so ``res_valid`` is unchanged.
After reset every accumulator is undefined until a beat with ``op_first`` writes it, and that beat always
comes after the spurious one, so its value never reaches ``res_data``. Only a beat that adds to
accumulator 0 without a first write since reset could show it, and the interface does not allow one.
On a copy of the RTL with this mutant, the spurious beat wrote accumulator 0 nine cycles after the reset
ended, one cycle before the beat taken in the first cycle after reset wrote it, and all five tile runs
passed.

Not run
-------

The mutant runs use the benches on the RTL only. Gate-level runs and the whole sign-off were not run for
this record.

Formal check of survivor 26
---------------------------

We proved that survivor 26 never changes ``older_done`` or ``w_ready`` of the ingress, as long as the
east strip reports ready trailers and freed slots in pass order. The harness
``checks/formal/slot_compare.sv`` holds ``wga_top_ingress`` from ``rtl/`` beside a mutated copy, which
``checks/formal/mutate_slot_compare.sh`` writes to ``build/formal/`` by giving the compare with slot 3
``{pass_slot[1], 1'b1}`` in place of ``pass_slot``. Both copies take the same inputs. The .sby script
joins probe wires to the copies' nets after flattening, and smtbmc on z3 proves both equalities by
k-induction. The induction rests on lemmas that are proved with it. The two copies hold the same state,
and the real copy's ``alloc_q``, ``busy_q`` and ``unready_q`` agree with the east strip's count of passes,
allowing for the edge that each event takes to reach the ingress.

.. list-table:: Assumptions of the proof
   :header-rows: 1

   * - assumption
     - source
   * - ``rst_n`` is low for the first 8 edges and free afterwards
     - interface specification, section Reset
   * - the east strip's pass counts restart at the same edges as the ingress
     - specification, section Reset (each strip module has its own copy of the top's reset register)
   * - at most one trailer becomes ready per cycle, that of the oldest pass whose trailer is not ready
     - interface specification, section East words (passes update the history in pass order), and
       specification, section Data flow (the trailer waits for the slot's amax and scale)
   * - a slot is freed only for the oldest pass whose trailer is ready and not yet accepted
     - specification, section Data flow, and interface specification, section East words

``w_valid``, ``w_type``, ``w_data``, ``staged_mask``, ``staged_length``, ``word_sent`` and ``scan_en``
are free in every cycle, which covers more than the interface allows. Every assumption also admits a
cycle with no event, so none of them can rule out a state on its own. The clock gates are modelled as
buffers in ``checks/formal/clock_gate_model.sv``, since no flop behind a gate feeds ``older_done`` or
``w_ready``.

.. code-block:: sh

   make -f checks/formal/formal.mk check-mutant-26
   make -f checks/formal/formal.mk check-mutant-26-unordered

.. list-table::
   :header-rows: 1

   * - target
     - engine
     - verdict
     - run time
   * - ``check-mutant-26``
     - smtbmc z3, k-induction of depth 4
     - pass, base case and induction
     - 1.6 s
   * - ``check-mutant-26-unordered``
     - abc bmc3, depth 110
     - fail, ``older_done`` differs at step 108
     - 20 s

::

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The second target lets any unready trailer become ready next and is expected to fail. It finds the
state described above. Passes start in slot 3 at step 59 and in slots 0 and 1 at steps 75 and 91, and
the trailers of slots 0 and 1 become ready at steps 80 and 93 while that of slot 3 does not. One edge
after the pass in slot 2 starts, ``older_done`` is low in the real copy and high in the mutant. The
trace is written to ``build/formal/mutant_26_unordered/engine_0/trace.vcd``.

::

   summary:   failed assertion slot_compare._witness_.check_56 at slot_compare.sv:175.7-175.53 step 108
   DONE (FAIL, rc=2)

``check-mutant-26`` passes only when sby reports PASS, so a failed base case or an undecided induction
fails it. A copy with the mutation moved to the compare with slot 2, which the benches would catch,
passed the base case and failed the induction, and sby returned UNKNOWN (rc 4).

Some points were left open. The trace stops at the first difference in ``older_done``, and we did not
reach a difference in ``w_ready`` with trailers in any order. abc bmc3 with only the ``w_ready``
assertion ran 20 minutes towards depth 140 without a verdict. smtbmc on z3 reached step 84 of the
unordered task in 21 minutes, which is why that task uses abc bmc3, and abc pdr on the harness without
the lemmas gave no verdict in 25 minutes. The order of the east strip's events is taken from the
specification and not proved on ``wga_top_amax`` and ``wga_top_egress``. ``check-mutant-26`` is one of
the own checks (``make own-checks``), and the sign-off tool still lists 26 as a survivor, since its own
proof does not finish on the whole top.
