..
   ----------------------------------------------------------------
   23_route_memory.rst: runs M0 to M2
   ----------------------------------------------------------------

==============================================
Runs M0 to M2: The Detailed Router's Memory
==============================================

Run R12's detailed route peaked at 47.8 GB on a 48 GB machine, and run
R6 had been stopped by the kernel at 14 threads. The router's log of
R12 shows where the memory goes: pin access and track assignment end at
3.5 and 7.8 GB, and the first pass then grows to 38 GB by a fifth of its
workers, before any violation is counted, and stays there:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:03, memory = 7848.24 (MB), peak = 7846.95 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:33, memory = 22291.96 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:16, memory = 38041.12 (MB).

Runs M0 to M2 repeated the start of that route on the global route of
run R13 (``flow/detailed_route.tcl`` of commit 8605082, one pass) and
read the memory at each tenth of the first pass.

Allocator
=========

The growth did not depend on the thread count, which pointed at memory
that the allocator keeps rather than at live data, so the first runs
changed the allocator alone.

* Run M0 limited glibc to two arenas (``MALLOC_ARENA_MAX=2``). Pin
  access then took more than 20 minutes for its first 20,000 of 118,039
  pin groups at 8 threads (R12: all of them in 11 minutes at 10), so
  the run was stopped. jemalloc, loaded in front of the router, stopped
  it with a segmentation fault just after the guides were read.
* Run M1 loaded tcmalloc. Pin access took 9.5 minutes, and the first
  pass grew just as in R12: 21.3 GB at 10% and 36.3 GB at 20%. The
  memory is held by live data, not by the allocator.

Grid via arrays
===============

The router's region query, printed before pin access, holds 6,301,154
V1 shapes, against 113,599 on V2. They are the grid's: the M1 and M2
rails lie on top of each other along every row, and pdngen filled each
overlap with cuts at the smallest pitch, one every 42 nm. Every worker
of the router copies the fixed shapes in its window into its own data.
Run M2 rebuilt the grid on the same database with one V1 cut every
0.54 um between the rails (``add_pdn_connect -cut_pitch {0.54 0}``,
1,017,814 V1 shapes in all), with glibc and 8 threads.

The table gives the router's own memory figure in GB at each point of
the first pass.

=============================== ======== ======== ======== ======== ======== ========
Run                             PA end   TA end   10%      20%      30%      60%
=============================== ======== ======== ======== ======== ======== ========
R12, 10 threads, full arrays    3.5      7.8      22.3     38.0     41.1     46.9
M1, 8 threads, tcmalloc         3.5      -        21.3     36.3     37.1     -
M2, 8 threads, V1 every 0.54 um 3.4      8.3      16.1     26.2     28.6     33.6
=============================== ======== ======== ======== ======== ======== ========

Run M2 was stopped at 60% of its first pass, where the process held
35.1 GB, to free the machine for the next pass; R12 peaked at 47.8 GB
at that point of its first pass. The grid stage itself took 24 s in
place of 116 s. The pitch is in ``flow/pdn.tcl`` from commit 3adff40.
The first pass's violations were alike in M1 and M2 (15,614 and 15,377
at 30%).

Not measured yet: the peak of a whole route with this grid, the static
IR drop with the sparser cuts (sign-off measured 1.60% and 1.89% with
the full arrays in run V1), and whether the rest of the growth also
follows fixed shapes (the rails' M1 shapes, 4.9 million) or the
router's own grid.
