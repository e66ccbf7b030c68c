..
   ----------------------------------------------------------------
   11_route_memory_and_logic_checks.rst: run R6 detailed route and
   the logic checks on its netlist
   ----------------------------------------------------------------

==================================================
Run R6: Detailed Route Memory and Logic Checks
==================================================

Detailed route at 14 threads
============================

The detailed route of run R6 (the P6 database after global route) first ran
at 14 threads. Pin access took about 25 minutes and track assignment two,
and the first routing pass then grew quickly in memory until the kernel
stopped it, 2,545 s after the start:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:32, memory = 23299.18 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:04, memory = 39186.67 (MB).
       Completing 30% with 16057 violations.
       elapsed time = 00:13:43, memory = 42499.47 (MB).
       Completing 40% with 16057 violations.
       elapsed time = 00:17:41, memory = 42496.02 (MB).
   Out of memory: Killed process 7136 (openroad.bin) ... anon-rss:49010980kB

The machine has 47 GB and no swap; a sign-off process of 6 GB was running
beside the router at the time and was stopped. The route stage now runs at
10 threads (``ROUTE_THREADS`` in ``flow/flow.mk``), and the machine was
given 32 GB of swap for the rerun, and 40 GB more during it. At 10
threads the first pass grew the same way, so the memory follows the design
more than the thread count:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:04:01, memory = 22448.18 (MB).
       Completing 30% with 16057 violations.
       elapsed time = 00:14:13, memory = 38808.38 (MB).
       Completing 90% with 44949 violations.
       elapsed time = 00:51:26, memory = 46584.88 (MB).

with 16 GB of swap in use at that point. The rerun had not finished its
first pass when this record was written; its 44,949 violations are those
of a first pass, which the later passes repair.

Logic checks on the global route netlist
========================================

Detailed routing changes no connection, so the sign-off logic checks were
run on the global route database of run R6 while it routed, from a copy of
the sign-off configuration that names that database:

========== ======== ===========================================================
Check      Time     Result
========== ======== ===========================================================
equiv      233 s    pass, 6 of 6 items (with ``scan_en`` and ``test_mode`` at 0)
structure  126 s    fail: 27 unread inputs not listed
gatesim    624 s    fail: the netlist of the layout could not be read, and the
                    review run fails from random start seed3 on the synthesized
                    netlist
crossings  369 s    fail: 5,002 crossings without an entry
rtl        -        stopped to give the router memory
========== ======== ===========================================================

The netlist of the layout could not be read at all at first:

.. code-block:: text

   ERROR: Cannot add cell `\lclk_clock_branch' because a signal with the
   same name was already created

The clock tree stage names each buffer it adds after its output net, and
in Verilog a wire and an instance share one namespace. The final stage
now renames each such net with a suffix (3,120 nets on R6); the checks
above ran on a copy renamed the same way.

The 27 unread inputs are ``cpl_hdr[127:104]`` and ``req_addr[2:0]``,
which the interface specification ignores; they are now listed with that
reason, and the structure check then passed, 7 of 7 items, in 118 s.

The configuration had no crossing entries. The crossings are now listed:
the Gray pointer synchronizers of the two elastic buffers, their storage
words as qualified data, the resets of each domain and of the port reset
synchronizers, and the RX chains' tails at ``scan_out``. The crossings
check then passed on the same netlist, 10 of 10 items in 246 s; the ``scan_out`` entry is
taken on its reason alone.

The review run's failure from a random start is:

.. code-block:: text

   BENCH FAIL cycle 1699: R6 268-byte completion after the skip: read 003b
   got no final response within 400 cycles

The RTL bench with random register starts (Verilator, random reset values)
fails the same way for seeds 3, 6 and 11 of twelve, and passes for 16
seeds from all zeros. Traces of seed 3 from zeros and from random starts,
compared signal by signal after the reset, first part where the bench's
link model sends its first flow control update (at 178 ns in the random
start, later from zeros), and the RX traffic differs from there on. The
cause may therefore be in the bench or in a register without a reset that
the bench reads at the ports; it has not been found, and the miss is
listed in ``signoff/pending``.
