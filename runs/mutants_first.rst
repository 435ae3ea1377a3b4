First mutant runs
=================

The sign-off tool draws 30 mutants over all modules and 20 more in control logic, and requires 26 and 14
of them to be caught by the benches.

Tile
----

``signoff run signoff/wga_tile.toml --only mutants,coverage`` on commit a10ec17 caught 24 of 30 (80%),
below the bar. The survivors were the NaN decode of the gradient's mantissa bits in lanes 21 and 26, the
activation NaN in lane 2, infinity times zero in lane 11, one bit of the normalizer's leading-one
detector, and the test enable of a clock gate. The tile specials case put its special values in a few
lanes only, so each lane's own decode was seldom reached, and the sums' leading one took few positions.

We added a sweep that puts each special (NaN activation, three NaN gradient codes, infinity times zero,
infinity) into every one of the 32 lanes, and 48 beats that put the sum's leading one at every position
of the window. The rerun caught 29 of 30 and 18 of 20 in control logic.

Top
---

The top's draw lands mostly inside the tiles. The first run caught 26 of 30, at the bar. Its survivors
were one bit of the FP32 adder's larger significand (a sum of two zeros), one exponent bit of the
normalizer (negative exponents on one tile), infinity times zero in lane 30 of one tile, and two clock
gate enables. We added the lane sweep on all twelve tiles, first inside one long pass, where the sums
hid most lane results, and then in passes of one K-block, and a pass with scales at both ends of the
range and zero blocks in every K-block.

On the restructured top RTL (commit cceaedf) the run caught 27 of 30 and 19 of 20 in control logic,
with these survivors still open for better tests:

- ``u_amax.gen_valid[0].mark_q`` stuck at 1, which marks history entries of the first group as written.
  The bench reads such entries only where the memory holds zeros anyway. A case that writes an entry,
  clears the history and reads a neighbouring unwritten entry of the same group would show it.
- ``u_ingress.pass_slot[0]`` stuck at 1 in the compare that finds the current pass's slot. It needs a
  case where an older pass is still in slot 0 or 2 while beat 16(n - 1) of the next pass waits.

Survivors that no test at the pins can catch
--------------------------------------------

- The root clock gate's enable or test enable held high, in the tile and at the top: the gate then
  opens every cycle, every register behind it still has its own stage gate, and only power changes.
- The product stage's valid set instead of cleared by reset: the spurious beat reaches an accumulator
  that its next ``op_first`` beat overwrites before it can drain.

These stay as survivors. Power is measured from the routed design, not by the benches.
