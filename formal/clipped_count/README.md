# Clipped-group count proof

`make clip-proof` proves the clipped-group count of the patched scalar unit (`are_scalar` as `make clip-sources` builds it) with SymbiYosys, engine `smtbmc z3`. It then runs the saturation proof again on a copy whose count wraps, and the target fails unless that run ends in FAIL. The work folders are under `build/clip_proof`, and the whole target takes about 30 seconds, most of it in the cover task.

The properties are in `are_scalar_clipped_count`, which is bound into the scalar unit. It reads the count output, rst_n, run_start, and the scale engine's divide step, that is the cycle in which the engine is in its divide state with divide_done high. The step counts when its quotient is below 1.0, that is negative or with a magnitude below that of 1.0 (Specification, section Clipped-group count).

## Properties

Each property compares the count after an edge with the count and the inputs of the cycle before it.

| Name | Property |
|---|---|
| clear | rst_n low or run_start high gives a count of 0, from any count, 255 included |
| saturate | otherwise a count of 255 stays 255, whatever the divide step does |
| count | otherwise a divide step with a quotient below 1.0 adds exactly one |
| hold | otherwise the count does not change |
| scale_written | a divide step counts in exactly the cycles in which the engine writes a scale below 1.0 |
| nan_not_counted | a divide step whose quotient is a NaN never counts |

| Task | Start | Mode | Proves |
|---|---|---|---|
| any_state | any state, every input free in every cycle | prove, k-induction | clear, saturate, count, hold |
| from_reset | a core reset in the first cycle | prove, k-induction | all six |
| reach | a core reset in the first cycle | cover | a divide step that counts, with rst_n high and no start |

The first four properties hold in every state of the unit, reachable or not, so any_state needs no assumption and no path from reset. Neither the iterative square root and divide nor the 255 groups that a count of 255 takes from reset limit it. scale_written does not hold in every state. Where the engine finishes a divide step in a cycle in which a nonfinite sum is taken, the scale written is 1.0 while the step counts. The unit takes returned sums only while its engine is idle, so this cannot happen after a reset, and from_reset proves it by induction. nan_not_counted holds because the divide unit finishes with a positive NaN only, and the sign test alone would count a negative one. Its induction needs two invariants of the divide unit, which are proved with it: the exponent register is below 255 while the unit iterates, and a NaN that it finishes with is positive. The reach task finds a counting divide step 23 cycles after reset, with operands that take the square root's and the divide's short paths.

## The wrapping count

`wrap.patch` removes the test for 255 from the count's increment in the patched unit. On that copy the any_state task ends in FAIL, with saturate failing at step 1. The base case starts from any state, because the unit's registers have no initial value, so a count of 255 needs no assumption and no long run. In the trace the count is 255 at step 0 in a cycle in which a divide step counts, and the count is 0 at step 1.

This is a real failure. The failing step reads only the count, the divide step, rst_n and run_start, and no other register of the unit reads the count. A divide step that counts can follow a reset (the reach trace), and nothing limits how many follow one another within a run. Any run in which a 256th group clips before a start or a reset therefore takes the copy through the same step from 255 to 0. The other registers of the trace, the quotient among them, are chosen freely by the solver and need not be reachable, but the failing step reads the quotient only through whether the step counts.

## Not proved

The proof covers the scalar unit alone. The path of the count through the core's status word, the clock-domain crossing and the STATUS register is left to the testbench, and so are the values of the scales themselves. The ECO netlist is covered by the equivalence check of its sign-off configuration, not by this proof. No trace runs from reset to a count of 255, so the copy's failure at 255 rests on the argument above.
