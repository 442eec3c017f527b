Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``95c63ba`` with an empty build folder: synthesis, the
flow to GDS, the project's own checks and the sign-off command, 47 minutes on the machine's 15 cores (the DRC deck with its
extra rules took 43 of them).

Verdict: SIGNOFF PASS, 29 checks passed, lock included; frozen, rebuilt, levels, faults and record had nothing to judge.
The own checks all passed (scan shift through 8 chains, skew 0.470 ns slow and 0.230 ns fast, top metals, four-state reset,
hazard paths). The recorded figures equal those of ``runs/signoff-2.rst`` to the last digit, since the flow repeats
exactly from the same inputs, so ``runs/signoff.csv`` is unchanged. With the bench of this commit the mutant figures rose
to 28 of 30 (93%) and 15 of 20 in control logic (75%); coverage stayed at 99.7% of lines and 97.7% of branches.
