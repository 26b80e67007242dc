Faults of release 1.3 and the RTL change of release 1.4
=======================================================

Release 1.4 is a second metal-only ECO, on the database of release 1.3. It closes the reset
cases that the review of release 1.3 left open (design review E6 to E9) and fixes the three
design faults that the new bench and its seed sweep showed. This record gives the bench
changes, the sweep, the cause of each fault with the lines that show it, and the RTL change.

Bench changes
-------------

The bench is locked, so its changes are ``eco/1.4/tests.patch``, which ``make eco2_src``
applies to a copy in ``build/eco2/src`` after release 1.3's patches. The model writes which REs
come from data sections, and the bench now compares STATUS and ``irq`` in every subframe,
including those with a reset in mid-traffic (E6). After ``rst_fh_n`` alone it compares every RE
and accepts a 0 only on a data RE whose model value is not 0, and it expects SECT_ERROR exactly
when such a 0 came out or the case has a bad section. The wait for ``hresetn`` in mid-traffic is
corrected (E9). The new case ``reset_cuts`` puts ``rst_fh_n`` at eight pinned points that reach
the drop, zero fill and discard states in the first cycle of ``win_reset``, a cut long section,
and a wait cut with a full starved-cycle count (E8). The new case ``reset_lag`` clears the only
section of a symbol 2 (E10). The specification's section Sections cut by rst_fh_n states which
jobs a reset cuts (E7), and the model follows it.

A few STATUS bits are accepted either way and printed as ``not decided``: with ``hresetn`` in
mid-traffic every bit the model sets, with ``rst_core_n`` SECT_ERROR and the late-set bits, with
``rst_fh_n`` and ``hresetn`` together SECT_ERROR, and with ``rst_fh_n`` alone SECT_ERROR when
the only bad section is long or ends in the next subframe. No run of the run list and no run of
the sweeps below printed one.

Seed sweep
----------

``eco/1.4/sweep.sh`` built the new bench with Verilator and played seeds 1 to 40 of every
seeded test and of each new case, eight runs at a time, on release 1.3's RTL
(``build/eco/src/rtl``) and on release 1.4's (``build/eco2/src/rtl``).

=============================================  ========================  ==============
Test, case and plusarg                         Release 1.3: failing      Release 1.4
=============================================  ========================  ==============
stalls, window, reset_core, reset_h,           0                         0
reset_sweep
reset_fh                                       10 (seeds 1, 3, 12, 25,   0
                                               26, 30, 32, 33, 34, 38)
reset_fh, reset_cuts                           40                        0
reset_fh, reset_lag                            40                        0
reset_fh, reset_sweep                          0                         0
reset_all, reset_sweep                         0                         0
reset_fh, reset_lag, ``+late_strobes=0``       40                        0
reset_fh, reset_fh, ``+late_strobes=1``       10 (the same seeds)       0
reset_fh, reset_cuts, ``+late_strobes=1``      40                        0
=============================================  ========================  ==============

Every failure on release 1.3 is the missing SECT_ERROR of a cut, except ``reset_lag`` with the
strobes of symbols 3 to 13, which first fails with ``output still waits after the strobe of
symbol 13``. No run failed through a fault of the bench in the final sweeps. Bench faults found
on the way and fixed in the patch: the watchdog of E9 (the bench waited for ``rst_fh_n`` to fall
after it had risen), the unchecked STATUS of disturbed subframes and the cleared bits of the
mid-traffic read, ``irq`` checked only after a reset, and output after ``rst_fh_n`` judged as
anything. The bench sends the strobes of symbols 3 to 13 in ``reset_lag``, ``window`` and one
point of ``reset_cuts``, at the minimum spacing after symbol 2 and then every 128 cycles (the
interface description gives no bound for them).

Causes
------

**E6, a cut section sets no SECT_ERROR.** The ``win_reset`` branch of ``crg_window_read`` moves
a job to the zero fill but never sets ``sect_error``. ``reset_fh`` seed 1 on release 1.3::

   [49.568 us] ERROR subframe 3: STATUS 0x02, expected 0x0a set and 0x15 clear (model 0x00 mask 0x1f, 429 zero REs)

A probe (in a copy of the RTL, not committed) showed the first cycle of ``win_reset`` in the run
state with beats left in every failing seed. The passing ``reset_fh`` seeds also lost a later
section, whose missing-section check set SECT_ERROR.

**E8, a starved-cycle count left by a cut.** ``starved_cycles`` counts only in the start state
and is not cleared by the ``win_reset`` branch. ``reset_cuts`` seed 6 on release 1.3, with the
probe::

   PROBE 292728000 first state=1 remaining=400 ... starved=31 late=1
   PROBE 293764000 wait_start ... starved=31 tag=05
   PROBE 293765000 give_up tag=05
   [293.809 us] ERROR subframe 17 symbol 1 carrier 1: section given up 1 cycles after the output starved

A count below 31 is cleared by the first cycle of the next wait that is not starved, so only a
count of 31 shows at the ports.

**E10, a release lost at tmr_subframe.** In ``reset_lag`` (carrier 0 at CFI 2, carrier 1 at CFI
3) ``rst_fh_n`` clears the only section of symbol 2 before any of its REs has left. Strobes of
symbols 3 to 13 set ``release_count`` to the releases in use, and ``tmr_subframe`` to that plus
one. A symbol whose job waits with no RE out is not in use, so its release was dropped and the
next subframe's release went to it. ``starved_late`` needs two pending releases, so the wait did
not end until the next subframe's symbol 1, and every later symbol left one strobe late. Seed 1
on release 1.3, with the probe in ``crg_strobe``::

   PROBE 25450000 strobe index=0 release_count=3 in_use=2 done_next=2 mid_next=0
   [43.227 us] ERROR subframe 2 symbol 0: output incomplete after 20000 cycles
   [43.280 us] ERROR subframe 1 symbol 2 carrier 0: section given up 20060 cycles after the output starved
   [106.355 us] ERROR subframe 3 symbol 0: first RE 20006 cycles after the strobe

The fault needs no fault of the DU, only mixed CFI and ``rst_fh_n`` while the last symbol 1
section is read. It is older than release 1.3.

The change
----------

``eco/1.4/rtl.patch`` makes four changes on release 1.3's RTL:

- ``crg_window_read``: the ``win_reset`` branch sets ``sect_error`` when it cuts a job that is
  not a discard job and has beats left (E6).
- ``crg_window_read``: ``starved_cycles`` is cleared in every cycle of ``win_reset`` (E8).
- ``crg_strobe``: a release stays until the output takes it. Strobes of symbols 3 to 13 no longer
  drop releases, and ``tmr_subframe`` adds one to the count. The withdrawal of the releases of a
  subframe without jobs stays (E10).
- ``crg_out_fifo``: ``starved_late`` also rises when a symbol is released and the strobe of
  symbol 3 or a later one has come (``late_strobe`` from ``crg_strobe``), so a symbol 2 that waits
  for a lost section gives it up 32 starved cycles after the strobe of symbol 3 (E10).

Each change has a ``[[fault]]`` in ``signoff/crg_eco2.toml`` that leaves it out
(``eco/1.4/faults``), and release 1.3's change has one too, on the new copy.

Each fault patch, applied to a copy of ``build/eco2/src``, fails the run list at
``+test=reset_fh +case=reset_cuts +seed=6``, and the other eleven runs pass:

=====================  ===================================================================
Fault                  First error
=====================  ===================================================================
no_cut_error           subframe 13: STATUS 0x02, expected 0x0a set
starved_kept           subframe 17: section given up 1 cycles after the output starved
unfixed_push           subframe 13 RE 1: output one beat late (release 1.3's fix)
no_late_give_up        subframe 20: output still waits after the strobe of symbol 13
releases_dropped       subframe 20, then the next subframe runs one strobe late
=====================  ===================================================================

The sign-off's own check of them, ``signoff run signoff/crg_eco2.toml --only faults``, passed 5
of 5 once each ``[[fault]]`` named the cases of the copy under ``needs``. The cases are built
files of over 1 MB, which a fault's copy of the project leaves out otherwise: without ``needs``
the clean copy already failed five runs, and every fault failed to turn a passing item.

With ``+late_strobes=0`` ``reset_lag`` still fails without the kept releases and passes without
the new give-up, so the two halves of the release change are caught by different points of
``reset_cuts`` (20 and 22). Of 26 hand-made mutants of the changed expressions, 22 fail the run
list. Four survive: ``starved_cycles`` cleared to 1 or 16 (a carried count below 31 is cleared
by the first cycle of the next wait, which is never starved after a cut), and the give-up
compare at 30 or 27 in place of 31, which moves the give-up by 1 to 4 cycles inside the 43 to
64 cycles that the bench allows.

Change at the register boundary
-------------------------------

The sign-off's equivalence check compared the database of release 1.3 with the synthesis of
release 1.4's patched RTL (``signoff run --only equiv``, with that synthesis as ``files.synth``).
It failed on 9 of 21,564 registers, exactly those of the change: ``sect_error``,
``starved_cycles[0..4]``, ``release_count[0..1]`` and ``starved_late``.
