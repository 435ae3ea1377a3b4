Second mutant runs
==================

The draw is the same as in the last runs of ``runs/mutants_first.rst``, since it comes from each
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
