signoff-7 and signoff-8: both levels again on the final build scripts
=====================================================================

After signoff-5 and signoff-6, later commits moved the ECO's hold-repair option into the tools
include, cleared the release's exports from CI's steps and made the content stamps safe for two
makes side by side. None of this changes a layout: in the working tree both levels rebuilt with
byte-identical DEFs and netlists and GDS files of identical content (KLayout's layout comparison,
the files differ only in their time stamps). To have the sign-off on the commit that the build
scripts end at, a fresh clone of commit bd2983a with an empty build folder was built and signed
off again, both levels side by side, while a CI trial shared the machine at first.

=================== ============================================ =====================
Run                 Command                                      Result
=================== ============================================ =====================
signoff-7           ``make LEVEL=dunnock_pwl4 signoff``          SIGNOFF PASS, 28 passed, 113 minutes
                    ``SIGNOFF_FLAGS=--record``
signoff-8           ``make signoff SIGNOFF_FLAGS=--record``      SIGNOFF PASS, 28 passed, with the
                                                                 die-area goal, 83 minutes
=================== ============================================ =====================

Both runs gave the same figures as signoff-5 and signoff-6 (for the release: setup +25.7 ps at SS,
hold +8.3 ps at FF, drop 1.73%, 221.5 mW, 90,844 cells), and the project's own checks passed on
both layouts: floorplan, routing, scan shift through all 17 chains, the reset simulation, the
clock and scan-enable reports, the worst paths, the power at each corner and the cell check.
