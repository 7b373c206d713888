..
   ============================================================================
   bench-mutants.rst : first mutation runs and the corners test
   ============================================================================

Mutation Runs, mut-1 and mut-2
==============================

1 Cause
-------

The first mutation check (run mut-1, ``signoff run --only mutants`` at both
levels on commit ``e4abf52``) caught 22 of 30 mutants over all modules at the
top and 24 of 30 in the lane, below the 26 that the check asks for. The
control draws passed. The report lines read, for example:

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 2 set aside)
   note: survivor 2 (all): rtl/harq_done.sv:188: 'clr_tag == 4'(tag)' stuck at 1 ...
   note: survivor 30 (all): rtl/harq_done.sv:242: '&(lane_cleared | clear_reported)' stuck at 1 ...

The survivors showed cases that no run reached: the stored clear of a tag
overwritten by another tag's request, a clear engine that writes port A in
an RMW cycle, last-word masks in every macro, pruned sizes whose threshold
bits were never exercised by start offsets, ring frames with header bits
already set, a first beat offered straight behind a large commit, and reads
in the cycles right after a done strobe.

2 Fix
-----

A ``corners`` run was added to the testbench, in place of a second readout
seed. It drives each of those cases at the ports and checks every word
against the testbench's own reference. The RTL was not changed.

3 Before and After
------------------

============= ============ ============ =================
Level, draw   mut-1        mut-2        Needed
============= ============ ============ =================
top, all      22 of 30     28 of 30     26 of 30
top, control  passed       16 of 20     14 of 20
lane, all     24 of 30     26 of 30     26 of 30
lane, control passed       18 of 20     14 of 20
============= ============ ============ =================

4 Survivors Left
----------------

The survivors of mut-2 were read one by one, and are listed with the reason
that no port-level test reaches them.

======================================= ===================================================
Mutant                                  Reason
======================================= ===================================================
top 7, walker row-3 prune flag          used only when the walker steps two rows at once,
                                        which needs J = 4, where no row is ever pruned
top 28, lane 25, fence epochs           the fence is answered a cycle or two early, and
                                        the done strobe and read path take longer
lane 13, queue count bit 2              the one-read-in-four rule always pops a full
                                        queue on the next cycle
lane 7, inverted clock at a queue entry the entry loads half a cycle early and is not read
                                        in between
lane 29, top 95, flops without reset    their inputs are held at 0 in reset, so they clear
                                        within one edge of a reset of 16 core cycles
top 103, reset bypass in scan mode      the specification gives the earliest rise of
                                        ``dm_ready`` only, so an earlier release in test
                                        mode is not a stated behaviour; the scan shift
                                        simulation covers the bypass
top 91, lane 3 done count               needs lane 3 to lag the others by more than the
                                        read latency
top 97, lane 97 and 100                 constant reload between clears, or throughput only
======================================= ===================================================

The twelve runs take 12.6 s together after the change.
