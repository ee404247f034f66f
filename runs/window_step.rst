The window step at six clk periods, and its faults
==================================================

Run window-step-1: ``make window-step`` at commit 8b24fc6, on the RTL of
release 1.3 and the bench and cases of release 1.4
(doc/verification.rst, The window step). Each run builds the bench from copies
of the RTL and the bench in its own folder under ``build/window_step``, plants
a fault where one is named, and runs ``+test=window`` at each period. The lines
below are from the runs' transcripts, as ``scripts/window_step.py`` prints
them: for each run, the verdict and the first lines of the step's checks.

Without a fault
---------------

Both revisions pass at 7.98, 8.0, 8.02, 8.49, 8.51 and 8.53 ns. The edges (the
last delay at which a read sees ``SRR_REJECT``) equal the derived ones at every
phase; phases 1 to 3 give the edge of phase 0. The respin's meet:

::

    window-step: respin at 7.98 ns: PASS
        cycle 178196: race: phase 0 (0.798 ns): reads see SRR_REJECT up to delay 33 and miss it from delay 34; derived edge 33
        cycle 178196: race: phase 4 (8.778 ns): reads see SRR_REJECT up to delay 34 and miss it from delay 35; derived edge 34
        cycle 178196: race delay 35: set seen by a read and after a clearing write
    window-step: respin at 8.0 ns: PASS
        cycle 177766: race: phase 0 (0.800 ns): reads see SRR_REJECT up to delay 32 and miss it from delay 33; derived edge 32
        cycle 177766: race: phase 4 (8.800 ns): reads see SRR_REJECT up to delay 33 and miss it from delay 34; derived edge 33
        cycle 177766: race delay 34: set seen by a read and after a clearing write
    window-step: respin at 8.02 ns: PASS
        cycle 177517: race delay 34: set seen by a read and after a clearing write
    window-step: respin at 8.49 ns: PASS
        cycle 173534: race delay 32: set seen by a read and after a clearing write
    window-step: respin at 8.51 ns: PASS
        cycle 173547: race: phase 0 (0.851 ns): reads see SRR_REJECT up to delay 30 and miss it from delay 31; derived edge 30
        cycle 173547: race: phase 4 (9.361 ns): reads see SRR_REJECT up to delay 31 and miss it from delay 32; derived edge 31
        cycle 173547: race delay 32: set seen by a read and after a clearing write
    window-step: respin at 8.53 ns: PASS
        cycle 173186: race: phase 0 (0.853 ns): reads see SRR_REJECT up to delay 29 and miss it from delay 30; derived edge 29
        cycle 173186: race delay 31: set seen by a read and after a clearing write

The faults at the periods beside the grades'
--------------------------------------------

Each fault fails every run at 7.98, 8.02, 8.49 and 8.53 ns, on both revisions
where it applies. Its runs at 8.0 and 8.51 ns are the fault entries of the
sign-off configurations (runs/release_1_4.rst).

``request_stage.patch``, one more register stage after the request's
synchronizer (the edge moves a cycle later); the respin's runs print the same
lines::

    window-step: base at 7.98 ns: FAIL
        ERROR: cycle 146201: race: delay 34 phase 0: the read sees SRR_REJECT, the derivation has it clear at an offset of -246.582 ns from the SRR's last word
    window-step: base at 8.02 ns: FAIL
        ERROR: cycle 142607: race: delay 33 phase 0: the read sees SRR_REJECT, the derivation has it clear at an offset of -247.818 ns from the SRR's last word
    window-step: base at 8.49 ns: FAIL
        ERROR: cycle 134203: race: delay 31 phase 0: the read sees SRR_REJECT, the derivation has it clear at an offset of -245.361 ns from the SRR's last word
    window-step: base at 8.53 ns: FAIL
        ERROR: cycle 131004: race: delay 30 phase 0: the read sees SRR_REJECT, the derivation has it clear at an offset of -237.987 ns from the SRR's last word

``event_stage.patch``, one more register stage on the register file's status
events (the edge moves a cycle earlier); the respin's runs print the same
lines::

    window-step: base at 7.98 ns: FAIL
        ERROR: cycle 142991: race: delay 33 phase 0: the read misses SRR_REJECT, the derivation has it set at an offset of -238.602 ns from the SRR's last word
    window-step: base at 8.02 ns: FAIL
        ERROR: cycle 139424: race: delay 32 phase 0: the read misses SRR_REJECT, the derivation has it set at an offset of -239.798 ns from the SRR's last word
    window-step: base at 8.49 ns: FAIL
        ERROR: cycle 131170: race: delay 30 phase 0: the read misses SRR_REJECT, the derivation has it set at an offset of -236.871 ns from the SRR's last word
    window-step: base at 8.53 ns: FAIL
        ERROR: cycle 127984: race: delay 29 phase 0: the read misses SRR_REJECT, the derivation has it set at an offset of -229.457 ns from the SRR's last word

``write_wins.patch``, in the respin's register file a clearing write in the
cycle of the set wins over it; the edges stay where the derivation puts them::

    window-step: respin at 7.98 ns: FAIL
        ERROR: cycle 178196: race: no delay where the set and a clearing write met (16 reads and 8 writes with the bit set)
    window-step: respin at 8.02 ns: FAIL
        ERROR: cycle 177517: race: no delay where the set and a clearing write met (15 reads and 9 writes with the bit set)
    window-step: respin at 8.49 ns: FAIL
        ERROR: cycle 173534: race: no delay where the set and a clearing write met (13 reads and 11 writes with the bit set)
    window-step: respin at 8.53 ns: FAIL
        ERROR: cycle 173186: race: no delay where the set and a clearing write met (12 reads and 12 writes with the bit set)

Faults of the phase control
---------------------------

Each of the step's own timing checks fails once on a bench with a deliberate
fault, on the base RTL:

::

    bench_short_cycle.patch (trials aimed three clk periods after the SRR is taken)
    window-step: base at 8.0 ns: FAIL
        ERROR: cycle 101258: race: delay 20 phase 0: the ring clock would have had to shorten a cycle to reach the trial's start
        ERROR: cycle 101258: race: delay 20 phase 0: the access started 35.000 ns after the clk edge that took the SRR, not 24.800 ns
    window-step: base at 8.51 ns: FAIL
        ERROR: cycle 100825: race: delay 20 phase 0: the ring clock would have had to shorten a cycle to reach the trial's start

    bench_drift.patch (trials aimed from the time the SRR is queued)
    window-step: base at 8.0 ns: FAIL
        ERROR: cycle 101629: race: delay 20 phase 0: the access starts -147.400 ns from the SRR's last word, 0.800 ns from the delay's first trial
    window-step: base at 8.51 ns: FAIL
        ERROR: cycle 101180: race: delay 20 phase 0: the access starts -152.533 ns from the SRR's last word, 1.861 ns from the delay's first trial

    bench_edge_race.patch (first phase on a clk edge)
    window-step: base at 8.0 ns: FAIL
        ERROR: cycle 101261: race: delay 20 phase 0: access_request rises on a clk edge

What was not run
----------------

The step was run at these six periods only. The gate-level runs of the step
ran at each grade's own period, in the sign-off's gatesim check, and not at
the periods beside them.
