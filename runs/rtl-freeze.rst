rtl-freeze: last RTL changes and the freeze
===========================================

The RTL is frozen at commit a95807b. From here on an RTL change needs a reason from a report, a
review or a failing test, and gets a run record of its own. The last changes before the freeze, and
the report behind each:

``pwl_recip``: stage bits in packed vectors (commit 392cd4f)
  Sign-off's rtl check paired 36 register bits of the reciprocal with their neighbour stage (run
  synth-2): as unpacked one-bit arrays indexed from 1, their names in the netlist were offset by one
  against the check's reading. Packed vectors name the same bits in both, and signoff-1 passed the
  check.

``pwl_axi`` and ``pwl_output``: handshake outputs held low in reset (commit 6df3335)
  Reading the RTL against the block requirements ("no port accepts a transfer while the logic behind
  it is in reset") showed that the registered AXI readies and valids, and east_valid, still showed
  their old value at the edge where their own reset first acts, so a transfer could complete there
  and be lost. Each is now also gated by its synchronized reset, itself a register of its own clock.

``pwl_output``: a pass keeps only the lanes it has not passed (commit a95807b)
  A probe run of the bench (lane 0 skipped at a pass start, pending again while the pass waits on
  lane 1) found that the sequencer went back to lane 0, against the output rules of the interface
  document. The backpressure run now reaches this case; it fails on the old sequencer::

      run backpressure: 39 of 39 east beats, 1193 of 1193 AXI accesses, 4 errors
      BENCH FAIL

  and passes on the new one.

After the freeze the whole sign-off ran twice on the same build (signoff-1, signoff-2), with no RTL
change in between.
