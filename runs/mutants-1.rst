mutants-1: surviving mutants at LANES = 3
=========================================

``signoff run --only design,bench,coverage,mutants`` on the LANES = 3 RTL caught 27 of the 30 mutants
drawn over all modules and 18 of the 20 in control logic, above the bars of 26 and 14. The first
draw at LANES = 4 had caught only 19 of 30, and the bench gained AW/W ordering, every byte-strobe
pattern, breakpoints exactly on a port's current, every error kind on every lane, extreme binades,
strongly coupled and nearly singular networks and a rounding case that hangs on one sticky bit.
One survivor of this draw (``pwl_fma.sv``, ``normalized_4[34]`` stuck at 0) then got its own test in
segment_limits, with a port left unbounded so that the sticky bit reaches the result.

Five survivors remain. For each, the change and why no port can show it:

``pwl_recip.sv:108``, ``result_exponent[4]`` stuck at 1 in the zero test
  A reciprocal with a biased exponent of 0 comes out subnormal instead of zero. The reciprocal only
  feeds FMA operands, which flush subnormal inputs to a zero of the same sign, so every FMA result is
  unchanged.

``pwl_reset.sv:43``, the core reset taken from the early tap one cycle later
  At release the lanes and registers stay in reset one edge longer, and everything they could take at
  that edge still holds its reset value. At entry they enter reset one edge earlier, when both ports
  are already closed. The only visible difference would be a table write at that edge, whose outcome
  the interface leaves open.

``pwl_lu_solver.sv:90`` and ``:366``, the column stream's following position
  Both change a position that is only written as the stream ends (or during the clear), and the next
  solve reloads it before use.

``pwl_lu_solver.sv:477``, one bit of element A[5][0]'s scoreboard count
  The readiness test on that element is then true on every other cycle, so an issue slips by at most
  one cycle. No value changes, and the result is written at the fixed edge s+1140 whatever the solve
  timing.

These rest on reading the RTL and on targeted simulations, not on a proof. The sign-off command
replaces mutants that it proves harmless, and it did not prove these within its time.
