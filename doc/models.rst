..
   ----------------------------------------------------------------
   models.rst: Murphi models of ordering and the tag pipeline
   ----------------------------------------------------------------

=================================
Tully-TLP Protocol Models
=================================

The issue ordering, the credit check and the tag pipeline are checked in
two Murphi models before ``issue_arbiter``, ``credit_tracker``,
``tag_allocator`` and ``cpl_receiver`` are written. Each model is at the
smallest size at which requests collide. ``make -C model`` generates the
verifiers with rumur, compiles them with ``gcc -O2 -mcx16``, runs them with
4 threads under a 300 s limit, and fails when a model reports an error or
runs past the limit. The build output goes to
``/var/cache/tully/model_build``. The run is not part of CI.

1. Results
==========

The table below gives the result of the last run of ``make -C model`` on a
4-thread build host (rumur 2025.02.02).

=================  ==========  ===========  ======  =================
Model              States      Rules fired  Time    Result
=================  ==========  ===========  ======  =================
``ordering``        1,772,736    5,723,007   72 s   no error
``tag_pipeline``    4,943,154   32,297,888   90 s   no error
=================  ==========  ===========  ======  =================

Each model carries switches for the rules below that it showed to be
necessary. Each switch was turned off once in a scratch copy outside the
repository, and the checker failed as the following table shows. The
repository copies keep every switch on.

=========================  ================  ==========================================
Rule turned off            Model             Check that failed
=========================  ================  ==========================================
IDO over every window      ``ordering``      read passed an older posted write
ID change floor            ``ordering``      completion passed an older posted write
Retire-cleared numbers     ``ordering``      liveness, a completion never issues
Allocation kills lookup    ``tag_pipeline``  timeout of an index its requester does
                                             not hold (``make`` exits non-zero)
Epoch waits for a pass     ``tag_pipeline``  a read is answered before its age wraps
Late completion bound      ``tag_pipeline``  data sent to the wrong requester (run with
                                             a 1-bit generation and 6 reads)
=========================  ================  ==========================================

2. Ordering Model
=================

2.1 Coverage
------------

The model (``model/ordering.m``) holds the posted queue, the NP window,
the completion slots with the data buffer of the oldest, the eight windows
cut to two, and the credit counters on both sides of the link. One rule
issues the oldest eligible candidate in the same way as ``issue_arbiter``.
Eligibility uses the stored wait-for numbers, never the reference rules.
A separate checker holds the PCIe passing rules and flags every issue that
breaks them:

* A posted TLP never passes an older posted TLP.
* A read never passes an older posted write, except a read with IDO set
  whose requester ID differs from the write's.
* A completion never passes an older posted write, except with RO set, or
  with IDO set and a Completer ID that differs from the write's requester
  ID.
* A completion never passes an older completion of its transaction ID.

The model also checks that the data issued with a completion is the data
granted for it, that the parts of one transaction leave in order, that no
TLP reaches the link partner before its InitFC or overflows the partner's
buffer, and, as a liveness property, that from every state all queued TLPs
can still issue once credits arrive. A second InitFC and an UpdateFC
before InitFC are errors.

2.2 Sizes
---------

The model runs with the sizes below.

==========================  =====  ==========================================
Item                        Value  Note
==========================  =====  ==========================================
Windows                     2      both start with requester ID 0
Requester IDs               2
Config writes               1      toggles the requester ID of window 1
Posted writes               2      queue of 2
Reads                       1      window of 2 slots
Completions                 2      2 slots, 2 transaction IDs, RO or IDO
Posted sequence number      2 bit  full size needs 2^(S-1) >= posted TLPs
                                   held (see 2.3)
Header credit counter       2 bit  advertised 0 (infinite) or 1
Data credits                --     advertised infinite
==========================  =====  ==========================================

2.3 Decisions
-------------

The model had to fix the points below. The specification states them.

* The newest posted number of a window, the ID change floor and the
  wait-for number of every candidate carry a valid bit that is cleared
  when the posted TLP of that number retires. A cleared number means no
  wait. Without it a stored number that is older than 2^(S-1) retired TLPs
  aliases and blocks its candidate until the counter comes round again,
  which never happens once writes stop. The posted sequence number must
  have 2^(S-1) at least equal to the number of posted TLPs that can be
  held at once.
* The newest posted number is kept per window. A read or completion with
  IDO waits for the newest of the windows whose requester ID equals its
  own at arrival, and for the floor. The ID of a posted write is the one
  its window held when the write arrived.
* An InitFC of a type that is already initialized is ignored. An UpdateFC
  for a field advertised infinite is ignored.
* The credit check is correct only while a TLP needs fewer than 2^(W-1)
  credits of one field and the partner advertises at most 2^(W-1) unused
  credits. With W = 2 and a 2-credit TLP against an empty limit the check
  passes and the partner's buffer overflows. At full size (12 and 16 bits)
  this holds by a wide margin.
* Only the oldest completion is granted, so completions leave in arrival
  order even where the passing rules would allow an RO completion to pass
  an older one.

2.4 Not Covered
---------------

The model issues one TLP per step and takes no account of the registered
pick, so the rule that a grant's credits are subtracted before the next
pick is assumed. Data credits are advertised infinite, because finite data
credits multiply the states by about a thousand and run the same
arithmetic as header credits. A run with 2 reads and 1 completion also
passes (803,370 states, 33 s). A run with 2 posted writes, 2 reads and 2
completions passes the 300 s limit and was cut. Tags are not limited in
this model.

3. Tag Pipeline Model
=====================

3.1 Coverage
------------

The model (``model/tag_pipeline.m``) steps ``tag_allocator`` and
``cpl_receiver`` one lclk cycle per rule. Each cycle the link can deliver
one data completion, one dataless completion, an RX lane reset that loses
one completion, or nothing, and a read can be issued and the epoch can
advance. The model holds:

* the fresh-tag counter, then the free list as an assembly register of one
  word, the FREE words and a read buffer of one word (a full word is
  written ahead of a read, which has one cycle of latency)
* the TAG words and the 2-entry write buffer, drained in cycles without a
  lookup and looked up by the completion path
* the outstanding and suspect vectors
* the TAG address register and data register, with the drop, response and
  release decision on the data register
* the sweep in cycles that no lookup or write needs, the 2-bit epoch and
  the generation
* the error queue, which a completion that finds it full leaves answered
  by the timeout

The checks are: every index is in exactly one place (fresh, free list,
read buffer or outstanding), no two unanswered reads hold one index, the
outstanding bits match the unanswered reads, every final response goes to
the requester of the read whose completion it carries and is the only one
for that read, a read that lost a completion gets ``rsp_error``, no read
times out before two epochs, every read is answered before its age wraps,
and no state is stuck.

3.2 Sizes
---------

The model runs with the sizes below.

=======================  ======  ==============================================
Item                     Value   Note
=======================  ======  ==============================================
Tag indices              2
Generation               2 bits
Epoch                    2 bits
FREE word                2 tags  2 words
Write buffer             2       as designed
Error queue              1
Reads in flight          2       up to 2 completions each
Reads in one run         4
RX lane resets           1
Unknown tags             1       index not outstanding, earlier generation
=======================  ======  ==============================================

3.3 Decisions
-------------

The model had to fix the points below. The specification states them.

* The outstanding bit and the generation are checked, and the tag is
  released, on the TAG data register, from the outstanding vector of that
  cycle. A lookup that finds its index already released is dropped.
* When a read is allocated an index in the cycle in which TAG is read for
  that index (by a completion or the sweep), that lookup is dropped. The
  new state word is still in the write buffer and the read returns the
  previous owner's word, so the lookup would otherwise compare against the
  previous generation and epoch.
* The write buffer bypass is compared in the cycle of the TAG read, youngest
  matching entry first. The model's sweep runs only while the write buffer
  is empty and does not use the bypass.
* The sweep reads every index in turn and decides on the data register. The
  epoch advances when the TIMEOUT period has passed and the sweep has
  completed a pass since the last advance. A read then times out at an age
  of 2 or 3 epochs.
* A completion that arrives after more than 2^G - 1 timeouts of its index
  (G generation bits) is taken for the current owner. The specification
  states this bound. With 3 bits and at least 2 epochs per timeout it is 14
  TIMEOUT periods.
* The suspect vector is loaded from the outstanding vector of the cycle in
  which the lanes resume, and a release in that cycle wins.
* The fresh-tag counter gives generation 0.

3.4 Not Covered
---------------

Three tag indices did not finish in 300 s (16 million states without an
end), so the model has two. The liveness pass is left out because it took
longer than the rest of the run. Its place is taken by the invariants that
keep every unanswered read outstanding and answered before its age wraps.
Data completions may arrive in every cycle, which is faster than the link
allows. Only one completion arrives in a cycle, so an error queue that takes
six in one beat is not exercised. The RX lanes, ``flit_receiver`` and the
response data path are not modelled, nor is the late sweep that takes the
TAG port ahead of state writes and uses the bypass. A lane reset loses
exactly one completion.
