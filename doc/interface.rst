Douro-IOMMU interface
=====================

The block meets the root port's transaction layer on its west edge, the
coherent fabric on its east edge, and the die's register ring and scan on its
south edge. Everything on the west and east edges is synchronous to
``core_clk``. The register port runs on ``cfg_clk``, which is asynchronous to
``core_clk``.

Conventions
-----------

* Edge k is the k-th rising edge of ``core_clk``. A cycle is the time between
  two edges, and "after edge k" means the cycle that edge k starts.
* A valid/ready channel transfers at every edge at which both are high. The
  sender holds valid and data stable from the cycle it raises valid until the
  transfer.
* A valid-only channel (``rp_rsp_``, ``rp_wr_issue_``, ``rp_wr_retire_``)
  transfers at every edge at which valid is high. The receiver must always
  take it.
* Every output comes straight from a flop, and every data or valid input goes
  straight into one.
* Bit fields are given as [high:low]. Reserved fields of inputs must be zero,
  and reserved fields of outputs are driven zero.

Ports
-----

``douro_iommu`` has one parameter, ``WALK_CONTEXTS`` (default 6, legal 6 to
12).

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously. Shared with the
       root port's transaction layer and the fabric's port.
   * - ``cfg_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Resets ``cfg_port`` only. Active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - Holds both domains out of reset for scan
   * - ``scan_in``
     - in
     - 16
     - Chain inputs. Chains 0 to 14 on ``core_clk``, chain 15 on ``cfg_clk``.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. Tied low in the RTL and stitched after synthesis, so
       only the netlist drives them.

.. list-table:: Root port
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``rp_req_valid``
     - in
     - 1
     - Lookup request valid
   * - ``rp_req_ready``
     - out
     - 1
     - Lookup request ready, by the rule in `Ready rule`_
   * - ``rp_req_data``
     - in
     - 128
     - Lookup request, see `Lookup requests`_
   * - ``rp_rsp_valid``
     - out
     - 1
     - Response valid, one cycle a response, no ready
   * - ``rp_rsp_data``
     - out
     - 96
     - Response, see `Responses`_
   * - ``rp_prq_valid``
     - in
     - 1
     - Page request valid
   * - ``rp_prq_ready``
     - out
     - 1
     - High whenever the core domain is out of reset
   * - ``rp_prq_data``
     - in
     - 128
     - Page request, see `Page requests`_
   * - ``rp_ats_inv_valid``
     - out
     - 1
     - Device message valid
   * - ``rp_ats_inv_ready``
     - in
     - 1
     - Device message ready
   * - ``rp_ats_inv_data``
     - out
     - 96
     - ATS invalidation or page group response, see `Device messages`_
   * - ``rp_ats_cpl_valid``
     - in
     - 1
     - Invalidation completion valid
   * - ``rp_ats_cpl_ready``
     - out
     - 1
     - Invalidation completion ready
   * - ``rp_ats_cpl_data``
     - in
     - 32
     - ITAG vector. Bit t set completes the invalidation with ITAG t.
   * - ``rp_wr_issue_valid``
     - in
     - 1
     - A device-translated write was issued
   * - ``rp_wr_issue_epoch``
     - in
     - 2
     - The epoch that write saw on ``rp_wr_epoch``
   * - ``rp_wr_retire_valid``
     - in
     - 1
     - A counted write was accepted by the fabric
   * - ``rp_wr_retire_epoch``
     - in
     - 2
     - The epoch in which that write was counted
   * - ``rp_wr_epoch``
     - out
     - 2
     - Current write epoch

.. list-table:: Fabric port (AXI4 master)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``
     - out
     - 1
     -
   * - ``axi_arready``
     - in
     - 1
     -
   * - ``axi_araddr``
     - out
     - 48
     - 64-byte aligned (bits 5:0 zero)
   * - ``axi_arid``
     - out
     - 4
     - 0 to ``WALK_CONTEXTS`` - 1 walk contexts, 15 invalidation queue fetch
   * - ``axi_rvalid``
     - in
     - 1
     -
   * - ``axi_rready``
     - out
     - 1
     - High out of reset, except for the three cycles after a descriptor
       line is taken
   * - ``axi_rdata``
     - in
     - 512
     -
   * - ``axi_rid``
     - in
     - 4
     -
   * - ``axi_rresp``
     - in
     - 2
     - OKAY 0, EXOKAY 1 (taken as OKAY), SLVERR 2, DECERR 3
   * - ``axi_awvalid``
     - out
     - 1
     -
   * - ``axi_awready``
     - in
     - 1
     -
   * - ``axi_awaddr``
     - out
     - 48
     - 32-byte aligned (bits 4:0 zero)
   * - ``axi_awid``
     - out
     - 1
     - 0 page request drain, 1 wait status write
   * - ``axi_wvalid``
     - out
     - 1
     -
   * - ``axi_wready``
     - in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 256
     -
   * - ``axi_wstrb``
     - out
     - 32
     -
   * - ``axi_bvalid``
     - in
     - 1
     -
   * - ``axi_bready``
     - out
     - 1
     - High whenever the core domain is out of reset
   * - ``axi_bid``
     - in
     - 1
     -
   * - ``axi_bresp``
     - in
     - 2
     - OKAY 0, EXOKAY 1 (taken as OKAY), SLVERR 2, DECERR 3

.. list-table:: Register port (``cfg_clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - Four-phase request
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 16
     - Byte address. Bits 1:0 are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     -
   * - ``cfg_ack``
     - out
     - 1
     - Four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Valid while ``cfg_ack`` is high. A write returns the register's old
       value.


Lookup requests
---------------

The root port sends ATS translation requests and untranslated-access lookups
on ``rp_req_``.

.. list-table:: ``rp_req_data``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 23:0
     - Tag, opaque, echoed in the response
   * - 39:24
     - Requester ID (bus 15:8, device 7:3, function 2:0)
   * - 59:40
     - PASID
   * - 60
     - PASID valid
   * - 61
     - Privileged
   * - 62
     - Execute
   * - 63
     - Write
   * - 64
     - Read
   * - 65
     - 1 ATS translation request, 0 untranslated access
   * - 117:66
     - Page address (address bits 63:12)
   * - 127:118
     - Reserved, must be zero

Ready rule
~~~~~~~~~~

``rp_req_ready`` is a flop, and its value for the next cycle is decided in the
current one. The block holds 16 credits, one for each miss-queue entry. An
accepted request takes one, and it comes back when the pipeline answers the
request at L4 or when the walker frees the request's miss-queue entry. Let C
be the number of credits left in the current cycle, before a request accepted
at the edge that ends it takes one. The next cycle's ``rp_req_ready`` is high
when, and only when, all of these hold:

* C is at least 2 while ``rp_req_ready`` is high, or at least 1 while it is
  low,
* the request accepted at the last edge, if any, takes the pipeline slot in
  the current cycle instead of moving to the skid register,
* no invalidation step, walk completion or context fill asks for a slot in
  the current cycle.

``rp_req_ready`` is low in the first cycle after a core reset, and from the
second cycle it follows this rule, which makes it high at once (see
`Resets`_).

Responses
---------

Every accepted request gets exactly one response on ``rp_rsp_``, unless a core
reset intervenes. Responses carry the request's tag. Hits leave in the order
of acceptance, and the order between any other two responses is free.

.. list-table:: ``rp_rsp_data``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 23:0
     - Tag
   * - 39:24
     - Requester ID
   * - 42:40
     - Status: 0 success, 1 translation fault, 2 unsupported request,
       3 completer abort
   * - 78:43
     - Physical page, HPA bits 47:12
   * - 80:79
     - Page size: 0 4 KiB, 1 2 MiB, 2 1 GiB
   * - 81
     - Read permitted
   * - 82
     - Write permitted
   * - 83
     - Execute permitted
   * - 84
     - Privileged only (a U bit clear somewhere on the walk)
   * - 86:85
     - Write epoch, the current epoch at L5
   * - 94:87
     - Fault reason, 0 on success
   * - 95
     - ATS translation, the echo of request bit 65

Every successful response carries the permissions of the translation. The
physical page is the 4 KiB frame that was asked for, also within a larger
page, and the size is that of the leaf, the smaller of the two leaves in mode 3.
On any other status, bits 84:43 are zero. The status is decided by the first
rule in this table that applies:

.. list-table:: Status rules
   :header-rows: 1
   :widths: 6 56 12 12

   * - Rule
     - Condition
     - Status
     - Reason
   * - 1
     - Reserved bits 127:118 are not zero.
     - 2
     - 0x01
   * - 2
     - Page address bits 51:36 are not a sign extension of bit 35.
     - 1
     - 0x02
   * - 3
     - ``CONTROL.TE`` is 0. The request passes through with physical page
       = page address bits 35:0, size 4 KiB, R = W = X = 1 and P = 0.
     - 0
     - 0
   * - 4
     - A read for the request (context entry, PASID entry or table entry) is
       answered with SLVERR or DECERR.
     - 3
     - 0x20
   * - 5
     - The context entry is not present.
     - 1
     - 0x10
   * - 6
     - The request has PASID valid while the context's PASID enable is clear.
     - 2
     - 0x11
   * - 7
     - The context is in mode 0 (pass-through), with the result of rule 3.
     - 0
     - 0
   * - 8
     - The PASID entry is not present.
     - 1
     - 0x12
   * - 9
     - A first-stage entry is not present.
     - 1
     - 0x13
   * - 10
     - A second-stage entry is not present.
     - 1
     - 0x14
   * - 11
     - An untranslated access asks for a read, write or execute that the
       translation denies, or is not privileged while the translation is
       privileged only, checked in that order.
     - 1
     - 0x30 to 0x33
   * - 12
     - Otherwise the request succeeds. An ATS translation request gets no
       access check and returns the translation's permissions.
     - 0
     - 0

Rules 1 and 2 apply with translation disabled as well. A fabric error on any
read of a walk ends it, so rule 4 stands ahead of the rules that need the data
of that read.

.. list-table:: Fault reasons
   :header-rows: 1
   :widths: 14 86

   * - Reason
     - Meaning
   * - 0x01
     - Malformed request
   * - 0x02
     - Non-canonical address
   * - 0x10
     - Context not present
   * - 0x11
     - PASID not enabled
   * - 0x12
     - PASID entry not present
   * - 0x13
     - First-stage entry not present
   * - 0x14
     - Second-stage entry not present
   * - 0x20
     - Fabric error on a read for the request
   * - 0x30 to 0x33
     - Access denied: read, write, execute, privileged

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An IOTLB hit with its context cached, a fault by rule 1 or 2, and any request
while ``CONTROL.TE`` is 0, are answered by the pipeline. For such a request
accepted at edge 0, ``rp_rsp_valid`` is high after edge 6, or after edge 7 if
the request waited a slot, and never later than after edge 8. Other requests
are answered when a walk completes.

With a stream of such requests and no misses, invalidations or fills in
flight, ``rp_req_ready`` stays high and a response leaves every cycle. Misses
overlap up to ``WALK_CONTEXTS`` walks (6).

Translation
-----------

The block reads its tables over the fabric port. All tables are
little-endian, and every base below is a 4 KiB-aligned host physical address.

.. list-table:: Context entry, 16 bytes at ``CTX_BASE`` + requester ID x 16
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Present
   * - 2:1
     - Mode: 0 pass-through, 1 second stage only, 2 first stage only,
       3 nested
   * - 3
     - PASID enable
   * - 23:8
     - Domain ID
   * - 59:24
     - Second-stage root, HPA bits 47:12
   * - 95:60
     - PASID-table base, HPA bits 47:12

.. list-table:: PASID entry, 16 bytes at PASID-table base + PASID x 16
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Present
   * - 47:12
     - First-stage root, bits 47:12 (a GPA in mode 3, an HPA in mode 2)

.. list-table:: Page-table entry, 8 bytes, both stages
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Present
   * - 1
     - Writable
   * - 2
     - User (clear means privileged only)
   * - 7
     - Page size, a leaf at level 3 (1 GiB) or level 2 (2 MiB). Ignored at
       levels 4 and 1.
   * - 47:12
     - Next table or page, bits 47:12. In a 2 MiB or 1 GiB leaf, address bits
       below the page size are ignored.
   * - 63
     - Execute disable

Bits that are not listed in these three tables are ignored.

Walks use four levels of nine index bits. Level 4 takes address bits 47:39,
level 3 bits 38:30, level 2 bits 29:21 and level 1 bits 20:12. An entry is at
the table base plus index x 8.

* Mode 1 walks the second stage from the context's root, taking the request
  address as a GPA. The PASID is ignored, but a request with PASID valid still
  needs PASID enable.
* Mode 2 reads the PASID entry and walks the first stage from its root. The
  PASID table, the root and every table pointer are HPAs.
* Mode 3 reads the PASID entry and walks the first stage. Every first-stage
  table pointer, the root included, is a GPA that is translated through the
  second stage before the first-stage entry is read. The first-stage leaf's
  output is then translated through the second stage.
* In modes 2 and 3 a request without PASID uses PASID 0.

The effective permissions are R = 1, W = AND of every W bit on the walk,
X = AND of every inverted execute-disable bit, and P = OR of every inverted U
bit. In mode 3 the first-stage walk and the second-stage walk of the final
page combine the same way. The second-stage walks that translate table
pointers add no permission bits.

Only present entries are cached. The IOTLB is keyed on the context's domain
ID, not on the requester ID, so contexts that share a domain ID must give the
same translations. It keys an entry on the PASID valid bit and the PASID as
the request carried them, so in mode 1 a page used with and without a PASID is
cached twice. A walk for an untranslated access that is then denied still
caches the translation, and a later permitted access to that page hits.

Page requests
-------------

.. list-table:: ``rp_prq_data``, stored and written to memory verbatim
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - Requester ID
   * - 35:16
     - PASID
   * - 36
     - PASID valid
   * - 37
     - Last in page request group (L)
   * - 46:38
     - Page request group index (PRGI)
   * - 47
     - Read
   * - 48
     - Write
   * - 49
     - Execute
   * - 50
     - Privileged
   * - 102:51
     - Page address (address bits 63:12)
   * - 127:103
     - Private data, stored only

``rp_prq_ready`` is high whenever the core domain is out of reset, and every
request offered is taken. A request is stored in the on-chip queue of 128
entries when there is room and ``CONTROL.PRE`` = 1. Otherwise it is dropped
and ``STATUS.PRO`` is set. A dropped request with its L bit set is answered
with an automatic page group response with code 0 (success) on
``rp_ats_inv_``:

* If ``CONTROL.PRE`` is 0 and the on-chip queue has room, the response is
  held in an on-chip entry, in arrival order with the stored requests.
* If the on-chip queue is full, the response goes to an overflow queue of
  four. A response that finds those four full is lost, and ``STATUS.PRO``
  covers that loss too.

An automatic response carries the dropped request's requester ID, PASID,
PASID valid bit and PRGI.

The queue drains in order with one entry in progress, also while
``CONTROL.PRE`` is 0. A stored request at the head is written to ``PQ_BASE``
+ ``PQ_TAIL`` x 16 whenever the queue in memory is not full, and ``PQ_TAIL``
advances on the write's OKAY or EXOKAY response. A held response at the head
is sent on ``rp_ats_inv_`` and needs no room in memory. It leaves only after
every request stored before it has been written, so it can wait for software
to make room in the queue in memory.

Page request allocation
~~~~~~~~~~~~~~~~~~~~~~~

Software grants each function behind the root port an outstanding page
request allocation (the PRI capability's Outstanding Page Request
Allocation). The allocations of all functions must add up to at most 128.
With that total, a function that keeps to its allocation never finds the
on-chip queue full, none of its requests is dropped while ``CONTROL.PRE`` = 1,
and none of its automatic responses is lost. The reasoning is as follows:

* A request is outstanding from when the function sends it until the function
  receives the page group response of its group, so at most 128 requests are
  outstanding at any time.
* Every on-chip entry belongs to an outstanding request. A stored request
  leaves the queue when it is written to memory, and software must answer a
  group only after it has read the group's last request from memory. A held
  response leaves the queue before it is sent.
* Entries leave in order. A held response therefore leaves only after the
  stored requests of its own group, so no function is answered while a
  request of the answered group still holds an entry. Dropped requests without
  the L bit take no entry.
* The on-chip queue therefore never holds more entries than there are
  outstanding requests, also while the queue in memory is full or
  ``CONTROL.PRE`` is 0.

A function that exceeds its allocation can fill the on-chip queue. Requests
that arrive while it is full, from any function, are dropped, and their
automatic responses go to the overflow queue of four, where they can be lost.

Device messages
---------------

``rp_ats_inv_`` carries ATS invalidation requests, page group responses from
descriptors, and automatic page group responses. Messages from descriptors
leave in queue order, and automatic responses are sent between them. Which
descriptor message an automatic response follows is free.

.. list-table:: ``rp_ats_inv_data``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Kind: 0 ATS invalidation request, 1 page group response
   * - 16:1
     - Requester ID of the destination device
   * - 36:17
     - PASID
   * - 37
     - PASID valid
   * - 42:38
     - ITAG of an invalidation request, 0 for a page group response
   * - 43
     - S bit of an invalidation request, 0 for a page group response
   * - 95:44
     - Invalidation request: address bits 63:12, copied from the descriptor
   * - 52:44
     - Page group response: PRGI
   * - 56:53
     - Page group response: response code (0 success, 1 invalid request,
       15 response failure)
   * - 95:57
     - Page group response: zero

ITAGs are handed out in rotation over 0 to 31, starting from 0 after reset. A
device-TLB descriptor waits until the next ITAG in the rotation has
completed, even while other ITAGs are free. A completion on ``rp_ats_cpl_``
frees every ITAG whose bit is set, and bits of ITAGs that are not outstanding
are ignored. ``rp_ats_cpl_ready`` is high whenever the core domain is out of
reset, so a completion never waits behind other device traffic.

Write ordering
--------------

The block counts translated writes in four write epochs, and a wait
descriptor completes only after every write counted before it has been
accepted by the fabric.

* Every successful untranslated write response (status 0, request bit 63 set,
  bit 65 clear) is counted in the epoch that it carries in bits 86:85. This
  includes pass-through responses and responses after a walk.
* A device-translated write is counted when its ``rp_wr_issue_valid`` is
  sampled, in the epoch on ``rp_wr_issue_epoch``.
* ``rp_wr_retire_valid`` takes one write from the epoch on
  ``rp_wr_retire_epoch``.

A wait descriptor closes the current epoch by advancing ``rp_wr_epoch`` by
one (modulo 4). It closes only when the next epoch's count is zero. It then
completes, and issues its status write, only once at least 4 cycles have
passed since ``rp_wr_epoch`` changed and every epoch other than the current
one has a count of zero.

Root-port rules
~~~~~~~~~~~~~~~

The 4-cycle guard and the counts hold only if the root port keeps these
rules:

* A device-translated write takes the epoch that the root port sampled on
  ``rp_wr_epoch``. If it sampled the value at edge k, its
  ``rp_wr_issue_valid`` must be sampled by the block no later than edge k + 1.
* The root port keeps a device's posted writes and its invalidation
  completions in order. A write that the device posted ahead of an
  invalidation completion samples ``rp_wr_epoch`` no later than the cycle in
  which that completion is presented on ``rp_ats_cpl_``.
* Every successful untranslated write response must be retired with the
  epoch it carries, also when the root port drops the write after its lookup.
  Every device-translated write must be retired with the epoch it was issued
  in. Each write is retired exactly once.
* A retire is never sampled before the issue of its write, and it may be
  sampled at the same edge. For an untranslated write the response is the
  issue.
* No more than 1,023 writes are in flight in one epoch.
* No ``rp_wr_`` strobe is presented while ``rp_prq_ready`` is low, which
  covers the core domain's reset, and no write issued before a core reset is
  retired after it.

Devices must discard the result of a translation request that was outstanding
when an ATS invalidation arrived, as ATS requires. The block does not depend
on the order of ATS completions and invalidations on the way to a device.

Fabric port
-----------

Every read and write is a single beat. The AXI4 signals that the block does
not have take fixed values at the fabric side, as listed in the integration
notes (AXI signals the block does not drive). Reads are 64 bytes on the
512-bit bus. Writes are one 32-byte beat on the 256-bit bus with ``axi_wstrb``
selecting the bytes. AW and W valid rise in the same cycle. Each channel has
its own two-entry output buffer, and either can transfer first.

.. list-table:: Accesses
   :header-rows: 1
   :widths: 24 14 62

   * - Access
     - ID
     - Use
   * - walk read
     - AR 0 to ``WALK_CONTEXTS`` - 1
     - Context entry, PASID entry or table entry. The address is the entry's
       line, and the block uses the 16 bytes at entry address bits 5:4.
   * - descriptor fetch
     - AR 15
     - The line of four descriptors that holds ``IQ_HEAD``, at ``IQ_BASE`` +
       (``IQ_HEAD`` with bits 1:0 cleared) x 16
   * - page request write
     - AW 0
     - One 16-byte entry, placed in both halves of the beat. ``axi_wstrb`` is
       0x0000FFFF when ``PQ_TAIL`` is even and 0xFFFF0000 when it is odd.
   * - wait status write
     - AW 1
     - 32-bit status data, placed in all eight lanes of the beat.
       ``axi_wstrb`` is 0xF shifted left by 4 x (status address bits 4:2).

At most one read is outstanding for each ARID, and at most one write for each
AWID. Responses with different IDs may return in any order. When the walker
and the descriptor fetch both have a read ready, the AR channel alternates
between them, and the AW/W channels alternate the same way between the page
request drain and the status write.

``axi_bready`` is high whenever the core domain is out of reset.
``axi_rready`` is high out of reset except for the three cycles after a
descriptor line is taken, while its four descriptors go west.

Errors
------

The block reports its own errors through the response status, the
``STATUS`` register and, for the IOTLB, by walking again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Error
     - Outcome
   * - SLVERR or DECERR on a walk read (context, PASID or table entry)
     - The walk ends. Its response and the responses of misses joined to it
       have status 3, reason 0x20. Nothing from the walk is cached.
   * - SLVERR or DECERR on a descriptor fetch
     - ``STATUS.IQE`` is set, none of the line's descriptors run, and
       ``IQ_HEAD`` stays. The queue stops until software clears IQE, and the
       line is then fetched again.
   * - descriptor type other than 1 to 5
     - ``STATUS.IQE`` is set and the queue stops with ``IQ_HEAD`` at that
       descriptor. Software rewrites the descriptor before it clears IQE,
       and the descriptor is then fetched again.
   * - SLVERR or DECERR on a page request write
     - ``STATUS.PQE`` is set, the entry is dropped from the on-chip queue, and
       ``PQ_TAIL`` does not advance.
   * - SLVERR or DECERR on a wait status write
     - ``STATUS.WSE`` is set, and the wait descriptor is done all the same.
   * - page request with no room
     - The request is dropped and ``STATUS.PRO`` is set, as given in
       `Page requests`_.
   * - IOTLB parity error
     - Each IOTLB entry holds four even parity bits. A way whose parity fails
       never hits, and its valid bit is cleared. The lookup is answered by a
       walk, and nothing is reported.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

#. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
#. The block performs the access and raises ``cfg_ack``, with ``cfg_rdata``
   valid while ``cfg_ack`` is high. A read returns the register's value, and
   a write returns the value the register held before the write.
#. The master drops ``cfg_req``.
#. The block drops ``cfg_ack``.

The master raises the next request only after ``cfg_ack`` is low. The
registers live in the core domain and reset with ``core_rst_n``. Addresses not
listed read 0, and writes to them are ignored. Writes to read-only fields are
ignored.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 16 10 65

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x444F_0100
   * - 0x0004
     - ``CAP``
     - RO
     - 3:0 ``WALK_CONTEXTS``, 8:4 miss-queue entries (16), 9 nested
       translation (1). 0x0000_0306 with 6 walk contexts.
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0 TE translation enable, 1 QIE invalidation queue enable, 2 PRE page
       request enable
   * - 0x000C
     - ``STATUS``
     - RW1C, RO
     - 0 IQE descriptor fetch error or bad descriptor type, 1 PRO page
       request overflow, 2 WSE wait status write error, 3 PQE page request
       write error (all RW1C), 8 QI busy (RO)
   * - 0x0010
     - ``CTX_BASE_LO``
     - RW
     - 31:12 context table base bits 31:12 (11:0 read 0)
   * - 0x0014
     - ``CTX_BASE_HI``
     - RW
     - 15:0 context table base bits 47:32
   * - 0x0020
     - ``IQ_BASE_LO``
     - RW
     - 31:12 invalidation queue base bits 31:12
   * - 0x0024
     - ``IQ_BASE_HI``
     - RW
     - 15:0 invalidation queue base bits 47:32
   * - 0x0028
     - ``IQ_SIZE``
     - RW
     - 3:0 n, the queue size code (see `Queue sizes`_)
   * - 0x002C
     - ``IQ_TAIL``
     - RW
     - 15:0 next descriptor index that software writes
   * - 0x0030
     - ``IQ_HEAD``
     - RO
     - 15:0 next descriptor index to run
   * - 0x0040
     - ``PQ_BASE_LO``
     - RW
     - 31:12 page request queue base bits 31:12
   * - 0x0044
     - ``PQ_BASE_HI``
     - RW
     - 15:0 page request queue base bits 47:32
   * - 0x0048
     - ``PQ_SIZE``
     - RW
     - 3:0 n, the queue size code (see `Queue sizes`_), entries of 16 bytes
   * - 0x004C
     - ``PQ_HEAD``
     - RW
     - 15:0 next entry that software reads
   * - 0x0050
     - ``PQ_TAIL``
     - RO
     - 15:0 next entry that the block writes

All fields reset to 0 except ``ID`` and ``CAP``. Queue indexes wrap modulo
the queue size, and software keeps the indexes it writes below the size. The
invalidation queue is empty when ``IQ_HEAD`` equals ``IQ_TAIL``, and the page
request queue is full when ``PQ_TAIL`` + 1 equals ``PQ_HEAD``.

The sequencer fetches and runs descriptors while QIE is 1, IQE is 0 and the
queue is not empty, so a write of ``IQ_TAIL`` with QIE set starts it. Clearing
QIE stops anything new from starting, and a descriptor or a fetch already
started is finished. QI busy is high while a descriptor line is being fetched
or a descriptor run, and also while QIE is 1, IQE is 0 and descriptors are
waiting. Software changes the queue bases and sizes only while the queue they
belong to is idle, and follows a change of ``CTX_BASE`` with a context-cache
invalidation.

Queue sizes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Queue
     - Size
   * - invalidation queue in memory (``IQ_SIZE`` = n)
     - 4 << n descriptors for n from 0 to 13 (4 to 32,768). 65,536 for n of
       14 or 15, where the 16-bit index wraps.
   * - page request queue in memory (``PQ_SIZE`` = n)
     - The same as the invalidation queue, in entries of 16 bytes
   * - on-chip page request queue
     - 128 requests
   * - total page request allocation of the functions behind the root port
     - at most 128 (see `Page request allocation`_)
   * - automatic page group responses held
     - in the on-chip page request queue, within its 128 entries
   * - automatic page group responses in the overflow queue
     - 4
   * - miss queue (``CAP`` bits 8:4)
     - 16 misses
   * - ITAGs
     - 32
   * - write epochs
     - 4, with at most 1,023 writes in flight in each

Invalidation descriptors
------------------------

A descriptor is 16 bytes at ``IQ_BASE`` + index x 16, and its bits 3:0 give
its type. The sequencer fetches the line of four descriptors that holds
``IQ_HEAD`` and takes ``IQ_TAIL`` when it decides on the fetch, before the
read enters the AR output buffer, which can be many cycles before the AR
handshake. It runs the descriptors of that line from ``IQ_HEAD`` up to the
``IQ_TAIL`` value it took. Descriptors that software adds to the line after the fetch are run from
a later fetch of the same line.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Type
     - Name
     - Fields
   * - 1
     - context cache
     - 4 granularity (0 global, 1 device), 31:16 requester ID. Bit 5 is
       ignored.
   * - 2
     - IOTLB
     - 5:4 granularity (0 global, 1 domain, 2 domain and PASID, 3 page
       range), 31:16 domain, 51:32 PASID, 52 PASID valid, 58:53 order,
       115:64 address bits 63:12
   * - 3
     - device TLB
     - 31:16 requester ID, 51:32 PASID, 52 PASID valid, 53 S, 115:64 address
       bits 63:12
   * - 4
     - wait
     - 4 SW (status write requested), 63:32 status data, 111:66 status
       address bits 47:2
   * - 5
     - page group response
     - 31:16 requester ID, 51:32 PASID, 52 PASID valid, 61:53 PRGI, 65:62
       response code

Every type 1 and type 2 descriptor also clears the whole walk cache. The
IOTLB match rules are:

* Domain. The entry's domain equals the descriptor's.
* Domain and PASID. The domain matches, and the entry's PASID valid bit and
  PASID equal the descriptor's.
* Page range. The domain matches, and the entry's page and the descriptor's
  address bits 47:12 agree in page bits max(order, entry size order) and
  above, page bit 0 being address bit 12. If the descriptor's PASID valid bit
  is set, the entry's PASID valid bit is set and its PASID equals the
  descriptor's. The size order is 0 for 4 KiB, 9 for 2 MiB and 18 for 1 GiB.
  A 4 KiB entry cut from a large page is therefore removed by an invalidation
  of any part of that page.

A context-cache invalidation does not touch the IOTLB. Software that changes a
context entry must follow the context-cache invalidation with an IOTLB
invalidation of the context's domain.

A type 1 or 2 descriptor is done at its second bump of the invalidation
count, after its last step. A type 3 descriptor is done when its message is
in the output buffer, and a type 5 descriptor when its response is. A wait is
done as given in `Write ordering`_, after every older descriptor is done and
every outstanding ITAG has completed. Only after the wait is done does
``IQ_HEAD`` pass it.

The block guarantees this rule. Once a wait's status write has reached
memory, a request accepted after it is answered from tables at least as new as
each invalidation queued before that wait.

Where requests meet
-------------------

Two misses to one page
~~~~~~~~~~~~~~~~~~~~~~

A miss with the same requester ID, PASID valid bit, PASID and page as an
earlier miss joins that miss's walk, provided that the walk is not stale. It
joins while the leader waits, walks or has already answered, until the last
response of the group has left and the walk context is released. A miss does
not join in a cycle in which a type 1 or 2 descriptor bumps the invalidation
count. One walk runs, the IOTLB is filled once, and each miss gets its own
response with the walk's result. The leader answers first, and the misses
joined to it answer after it in any order.

Misses from different requesters, or to the same page after the walk context
has been released, start walks of their own. Their fills can leave one page in
two ways, in which case the lowest way answers and an invalidation clears
both.

A hit and a fill to one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill writes its way and sets the valid bit at the end of its L1. A lookup
that takes its slot after the fill reads the new entry. A lookup that read the
set before the fill and finds the replaced way still valid at its L3 answers
from the entry it read. A lookup of the filled page that read the set before
the fill misses and is answered by a walk of its own or by joining one. Two
fills to one set in consecutive slots take different ways while an invalid way
is left.

A lookup misses on a way that was cleared and then refilled between its L1
and its L3, even when the new entry matches. When a fill and an invalidation
step reach the same valid bit at one edge, the fill wins and the entry stays
valid.

Invalidation against lookups, misses, walks and fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A type 1 or 2 descriptor bumps the invalidation count before its first step
and again in the cycle after its last step is granted. Steps take pipeline
slots like lookups and clear valid bits at the end of their L3.

* Lookups in L1 to L5. A lookup whose slot comes before a step may still hit
  the entry that the step clears, and responds with it. A lookup whose slot
  comes after the descriptor's last step sees every clear. Lookups that read
  the caches before the second bump hold the next wait until they have left
  L5, and their writes are counted in the epoch that the wait closes.
* Queued misses, walks and completions. Every bump marks all queued misses,
  active walks and completions waiting for their slot stale. A miss that
  reaches the walker at the same edge as a bump is stale if its stamp
  differs from the new count. A stale walk still responds, with whatever it
  read, but fills nothing. A new miss never joins a stale leader. The next
  wait completes only after every stale miss, walk and completion has
  responded.
* Fills. An IOTLB fill is dropped unless the walk's stamp still equals the
  invalidation count at its L1. A context fill is dropped if the count in its
  second slot differs from the count in the cycle before its first. The walk
  cache is cleared at the first bump, no walk-cache fill is written in that
  cycle, and only walks that are not stale fill it.

A wait against translated writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wait closes the epoch only once the lookups and walks above are gone, so
every untranslated write whose lookup used an old translation was counted in
an epoch before the close. It completes only after the 4-cycle guard and
after every such epoch has drained. A device-translated write that sampled the
old epoch reaches the block within the guard, by the root-port rules, and so
holds the wait until it retires. A write that sampled the new epoch does not
hold it.

Device invalidations and ITAGs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A device-TLB descriptor whose ITAG is still outstanding waits for that ITAG's
completion, and the descriptors behind it wait too. Automatic page group
responses are sent only between descriptor messages, so they wait as well.
Held responses wait in the on-chip page request queue and are not lost under
the allocation given in `Page request allocation`_.

Fabric requests from two sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk read and a descriptor fetch that are ready together leave on AR in
alternate turns, and so do a page request write and a wait status write on AW
and W. Each source keeps its own order.

Page request queue full
~~~~~~~~~~~~~~~~~~~~~~~

When the queue in memory is full, the drain waits and the on-chip queue
fills. A held automatic response behind a waiting request waits too. When the
on-chip queue is full, new requests are dropped as given in `Page requests`_,
and ``rp_prq_ready`` stays high throughout. If the on-chip queue is full when
the B response of a page request write is taken at edge k, a request taken on
``rp_prq_`` at edge k + 1 or later finds room in the entry that the write
frees, and a request taken at edge k or earlier is dropped. Within the total
allocation the on-chip queue does not fill.

Registers and hardware
~~~~~~~~~~~~~~~~~~~~~~

When a register write and a hardware update reach the same field in one
cycle, a ``STATUS`` bit that hardware sets stays set, even against a W1C
write of that bit. ``IQ_TAIL`` and ``PQ_HEAD`` are written only by software.

Resets
------

Core domain alone
~~~~~~~~~~~~~~~~~

A core reset drops all work in flight. Requests accepted before it get no
response, queued page requests are lost, outstanding ITAGs and epoch counts
are cleared, the ITAG rotation restarts at 0, and every register returns to
its reset value. The cache contents are not cleared, but their valid bits
are. The root port and the fabric's port are reset with it.

From the first ``core_clk`` edge after ``core_rst_n`` falls, every core-domain
output that has a reset value holds it. Valids and readies are low and ``rp_wr_epoch``
is 0. Data outputs are undefined while their valid is low. No transfer takes
place at that edge or later while the reset lasts. The fall reaches the core
flops without a clock, so an edge that follows it too closely can still take
the old state, and the reset then holds from the next edge. ``core_clk`` must
run during the reset, and ``core_rst_n`` must stay low for at least 4
``core_clk`` edges. ``cfg_rst_n`` likewise stays low for at least 4
``cfg_clk`` edges.

``cfg_port`` sees the core reset through a reset synchronizer and two more
``cfg_clk`` flops. Let edge C1 be the first ``cfg_clk`` edge after
``core_rst_n`` falls. From edge C3 until the core domain is out of reset,
``cfg_port`` keeps ``cfg_ack`` low and holds any access that has not been
acknowledged. At C1 and C2 ``cfg_ack`` can still rise, but only for an access
that the core domain performed before its reset, and ``cfg_rdata`` then
carries that access's read data. The held access is performed after the core
domain leaves reset, on the reset register values. If ``cfg_ack`` is already
high when the reset arrives, the access is complete and the handshake ends in
the usual way. The register file enters and leaves reset two ``core_clk``
edges after the rest of the core domain.

Cfg domain alone
~~~~~~~~~~~~~~~~

A reset of ``cfg_rst_n`` returns ``cfg_port`` to idle with ``cfg_ack`` low.
The core domain keeps running, and a core-side handshake that was in progress
completes silently when it sees the request drop. An access whose ``cfg_req``
falls during the reset is performed once or not at all, and the master should
read back a write that it did not see acknowledged. A ``cfg_req`` that stays
high through the reset is served again after it, even if its access was
performed before.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Let edge R be the first ``core_clk`` edge that samples ``core_rst_n`` high.
The core domain is in reset up to and including edge R + 1, and its first
working edge is R + 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - After the core reset ends
   * - ``rp_req_ready``
     - High after edge R + 2. A request offered in that first cycle is
       accepted.
   * - ``rp_rsp_valid``
     - Low until a request accepted after the reset is answered
   * - ``rp_prq_ready``
     - High after edge R + 2
   * - ``rp_ats_inv_valid``
     - Low until a descriptor or a dropped page request produces a message
   * - ``rp_ats_cpl_ready``
     - High after edge R + 2
   * - ``rp_wr_epoch``
     - 0
   * - ``rp_wr_issue_valid``, ``rp_wr_retire_valid``
     - Counted from edge R + 3, the first edge at which ``rp_prq_ready`` is
       high
   * - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``
     - Low until there is a walk, a descriptor fetch or a write. The output
       buffers start empty.
   * - ``axi_rready``, ``axi_bready``
     - High after edge R + 2. No read or write is outstanding.
   * - ``cfg_ack``
     - Rises no earlier than ``cfg_clk`` edge F + 4, where F is the first
       ``cfg_clk`` edge that samples ``core_rst_n`` high. Stays low until a
       held or new access has been performed in the core domain.

After ``cfg_rst_n`` ends, ``cfg_port`` serves a request from the first
``cfg_clk`` edge at which it is out of reset. A ``cfg_req`` raised earlier is
a held level and is served then, so no access in the first cycle is lost.
