Lane sign-off from a clean clone
================================

The third run's layout came from a scratch copy of the macro placement that
moved each memory onto the M4 tracks. Once that change was committed to
``flow/macros.tcl`` (commit ``5786ecd``), the lane was built again in a fresh
clone of that commit with an empty build folder, by
``make final-cde_lane views-cde_lane``, and signed off there. The layout took
184 s and the whole sign-off 55 minutes, with the machine shared by other
runs. It ended in::

   SIGNOFF PASS cde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check passed against ``runs/signoff.csv``, so the rebuilt figures
lie within 2% of the third run's (setup slack +18.2 ps at SS, power
17.5 mW, 184,470 um of wire).

Later commits changed the shared route and ECO stages for the top, each
behind a setting that the lane leaves at its old value. The lane's route,
ECO and final stages were then run again from commit ``bed47a5`` on the same
clone, and the final DEF and netlist came out byte for byte equal to the
signed-off ones, so the result holds for that commit. The DRC deck ran on 36 of the die's
121 windows, and 8,060 markers in seven rules that stock blocks also break
were not judged.
