r18: make signoff of the release candidate
==========================================

r18 is ``make signoff`` from a fresh clone with an empty build folder, an
empty environment and an empty home folder, at 8 threads. It started at
commit e470ed3 and took commit 2553628 (the pin stubs of e6ff476 and
documents) before its final stage ran, so every stage ran on the files of
2553628.

The leg's databases from synthesis to the ECO stage are the same files,
byte for byte, as r17's, which ran on the same sources. The final stage
gave four east pins their pin box as metal (``Pin stubs: 4 pins drawn as
metal``). Its GDS has the same SHA-256 as the GDS that the same final stage
wrote earlier from r17's ECO database, in another folder at 4 threads, so
the same layout gives the same file.

::

    Pin stubs: 4 pins drawn as metal
    SIGNOFF OPEN rgc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            fail power_mw: 76.528 (at most 73.7)
    FOUR-STATE PASS: 894 clk cycles, no control output unknown after reset
    SCAN PASS: 16 chains
    FLOORPLAN CHECK PASS
    CLOCK CHECK PASS
    CELL CHECK PASS
    VIEWS CHECK PASS at ss, limit 5.0 ps
    VIEWS CHECK PASS at tt, limit 5.0 ps

Every figure that the leg's sign-off recorded is the same as in r17 except
the time of the RTL simulation: 76.53 mW on the heavy window (clock 14.05,
sequential 16.02, combinational 26.53, macro 19.93, leakage 1.15 mW), IR
drop 0.68%, setup +5.1 ps at SS, hold +11.7 ps at FF and +40.3 ps at SS,
coverage 99.23% and 98.36%, mutants 96.7% and 85%. The own checks gave the
same figures too (insertion 333.8 ps, skew 34.0 ps, 0 of 1,980 clock nets
over a macro, 117,852 cells, SLVT 7.2%, views within 4.00 ps at SS). The
pin patches changed no figure.

The leg's DRC passed on its default draw of 89 windows, which holds none
of the four pins. The run of the deck's M4 to M7 rules in the r17 record
was made on the GDS that the final stage wrote from r17's ECO database,
which has the same SHA-256 as r18's, and it found no M4.W.5 marker.

Review draws
------------

``mutants`` and ``drc`` ran once more at each level with ``--seed 2``, each
in its own folder, on r17's layouts and commit b0c15ad (the same RTL, cases
and leg databases as r18; r17's leg GDS lacks the four pin patches of r18)::

    rgc       PASS  drc      3 of 3 items passed (89 of 442 windows), 0 markers beyond the stock classes
    rgc       PASS  mutants  all 100% (30 of 30, 16 and 18 set aside), control 85% (17 of 20)
              survivors 90, 105, 110 (control)
    rgc_quad  PASS  drc      3 of 3 items passed (370 of 1,848 windows)
    rgc_quad  PASS  mutants  all 90% (27 of 30), control 85% (17 of 20, 107 set aside)
              survivors 6, 12, 16 (all); 90, 105, 110 (control)

The stack's survivors 6, 12 and 16 are those traced in the r16 record to
inputs that the locked stack bench cannot play.

The leg's DRC draw with ``--seed 2`` ran again on r18's own GDS, with the
four pin patches, and passed on the same 89 windows with no marker beyond
the stock classes (30,941 stock markers, as on r17's GDS).

Stack
-----

The stack was built from r18's leg views, and ``make signoff`` ended with
no failed step::

    SIGNOFF OPEN rgc_quad (not signed off): 24 passed; open: slack, electrical, levels, goals
            fail ir_drop_pct: 1.1209 (at most 1.08)
    FLAT TIMING PASSED at slow   (setup +5.1 ps, hold +40.3 ps)
    FLAT TIMING PASSED at fast   (hold +11.7 ps)
    signoff steps failed:

The stack's DRC deck passed on its 370 windows, and its figures are those
of r17. The two ``tool:`` rows fail as before (output setup -249.8 ps and
hold -323.4 ps at SS, 676 ports without a buffer). ``make handoff`` in the
clone wrote a manifest of commit 2553628 with a clean tree. Against r17's
hand-off only ``rgc.gds`` and the SPEF differ, by the four pin patches. The
LEF, the Liberty views, the netlist and the constraints are the same files.

A run of the deck's M4 to M7 rules on a clip of r18's stack along its east
edge (x = 250 to 275 um, the whole height) found 246 M4.W.5 markers away
from the clip's cut, two at each of 123 of the stack's own east ports,
where the stack's router entered the port with one via. The same final
step, run on r18's routed stack in another folder (commit a854028), drew
those 123 ports as metal, after which the same run found none, and
``lvs``, ``routing`` and ``parasitics`` of the stack passed on the result.
r18's own stack does not carry that step.

Not run
-------

The pictures (the layout is r17's with four pin patches), and a run of the
whole DRC deck over the whole leg.
Power and IR drop rest on the SRAMs' typical view and are estimates.
