Release 1.3: whole sign-off from a clean checkout
=================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``5603266`` with an empty build folder under
``/var/cache``, from 02:27 to 04:16 UTC on Sun Dec 27 2026 (109 minutes). It made the release-1.1 and release-1.2 copies
of the sources, built release 1.3 from ``s160/rtl`` and release 1.2 from its patched copy to GDS side by side, rebuilt
release 1.0 and the ECO of release 1.1, built the views of releases 1.3 and 1.2, ran their own checks, and started the
sign-off command on both. The release-1.3 layout came out equal to the byte to the working build's (final DEF
``b4f863c4...``), and ``make check-released-defs`` found the final DEFs of releases 1.0, 1.1 and 1.2 equal to the checksums
recorded at their sign-off (``runs/final_def.sha256``).

.. code-block:: text

   SIGNOFF PASS tfa_pwr1: 31 passed; not applicable: levels, faults, record

   build/final/tfa_top.def: OK
   build/eco1/final/tfa_top.def: OK
   build/pwr1/final/tfa_top.def: OK

The sign-off run of release 1.3 was killed by the kernel for lack of memory 36 minutes in, after ``bench`` had passed
16 of 16, at about the time the release-1.2 run finished its LVS (``Out of memory: Killed process ... (python3)``,
7.5 GB resident), so
``make signoff`` ended with an error. ``make signoff-1.3 SIGNOFF_ARGS=--record`` then ran in the same build on its own,
from 04:22 UTC: its layout and views were up to date, and it ran the own checks and the sign-off command again.

The result of that run is not recorded here yet.
