Douro-IOMMU specification
=========================

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of the server I/O die. The die carries eight copies, and this
specification covers one. The block translates ATS translation requests and
untranslated-access lookups from the root port, walks nested page tables in
memory over an AXI4 master, queues page requests to memory, and runs queued
invalidation, including ATS invalidations sent to devices.

We follow the translation hierarchy of the Intel 5520 I/O hub (Hot Chips 2009,
"Intel 5520 Chipset: An I/O Hub Chipset for Server, Workstation, and High End
Desktop", slide "Intel 5520 I/O Virtualization Features"). Like that hub, the
block keeps a context cache, paging-structure caches (our walk cache) and an
IOTLB, takes its invalidations from a queue in memory, and supports device-side
ATS caching. Its core clock is divided from the link rate, as the hub's is on
the slide "Intel 5520 IOH Block Diagram".

The block is one flat ASAP7 design at 1.0 GHz with about 50,000 cells and 11
SRAM macros. The top module is ``douro_iommu``. What is seen at its ports and
registers is specified in the interface notes, and what the I/O die must
provide is in the integration notes.

Units
-----

Every unit is one module in its own file. SRAMs, clock gates, synchronizers
and reset synchronizers sit behind the wrappers ``sram_256x128``,
``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``sync_bit`` and
``reset_sync``. A wrapped SRAM returns read data in the cycle after ``ce``, and
a write returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``lookup_pipe``
     - Intake and skid registers, slot arbiter, stages L0 to L5, response
       register. Instantiates ``ctx_cache`` and ``iotlb``.
   * - ``ctx_cache``
     - 64 sets x 2 ways of device context in one 64x256 macro (one set a
       word), valid bits and LRU bits in flops.
   * - ``iotlb``
     - 256 sets x 4 ways, one 256x128 macro a way, valid bits and pseudo-LRU
       in flops, one compare and one parity check a way.
   * - ``walker``
     - ``WALK_CONTEXTS`` walk contexts, the miss queue, the walk scheduler,
       nested first- and second-stage walks, context and PASID-table fetch.
       Instantiates ``walk_cache``.
   * - ``walk_cache``
     - Four 256x128 banks interleaved by address hash, valid bits in flops.
   * - ``fabric_port``
     - AXI4 master with the AR arbiter, the R register and field select at the
       east edge, the AW/W output buffers and B.
   * - ``prq``
     - Page request queue of 128 entries of 128 bits in two 128x64 macros
       (low and high halves), drain to the queue in memory.
   * - ``inv_seq``
     - Invalidation queue fetch, cache flush steps, ATS invalidations, page
       group responses, wait descriptors.
   * - ``wr_order``
     - Write-order tracker with per-epoch counts of translated writes in
       flight.
   * - ``cfg_port``
     - ``cfg_clk`` side of the register port and its crossing.
   * - ``cfg_regs``
     - Register file in the ``core_clk`` domain.

The top also holds three ``reset_sync`` instances. They bring ``core_rst_n``
into the core domain, ``cfg_rst_n`` into the cfg domain, and ``core_rst_n``
into the cfg domain for ``cfg_port``.

Every port of the block is registered. A data or valid input goes into a flop
with at most a buffer before it, and an output comes straight from a flop. A
ready input of a channel that the block drives (``axi_arready``,
``axi_awready``, ``axi_wready``, ``rp_ats_inv_ready``) feeds only the pointer
flops of a two-entry output buffer on that channel. This lets the next valid
and data follow the current ready, as AXI4 needs, without a path from the ready
pin to the data.

Between units
~~~~~~~~~~~~~

The units talk over valid/ready pairs in ``core_clk``. The slot grants
(``step_ready``, ``cpl_ready``, ``ctxf_ready``) are combinational in the L0
cycle, so no unit may derive its valid combinationally from a grant. We drive
``step_valid``, ``cpl_valid`` and the low page bits of a completion straight
from flops placed near the arbiter, because they reach the read of the IOTLB
valid bits in L0 within the same cycle.

Address widths
~~~~~~~~~~~~~~

The request carries a 52-bit page address (address bits 63:12). Translation
covers 48-bit input addresses with four-level tables at both stages. Host
physical addresses are 48 bits, and ``axi_araddr`` and ``axi_awaddr`` are 48
bits wide. A request address above bit 47 that is not a sign extension of bit
47 is a translation fault. The walker keeps only page bits 35:0 and rebuilds
bits 51:36 from bit 35, which is exact because non-canonical requests never
reach it.

Lookup pipeline
---------------

The pipeline never stalls. A request is accepted only when a credit is
reserved for it, and nothing behind it has to stop when it misses. There are 16
credits, one for each miss-queue entry. A credit is taken when a request is
accepted. It comes back at L4 when the pipeline answers the request itself,
or later when the walker frees the miss-queue entry (``mq_free``).

The intake flops load ``rp_req_valid`` and ``rp_req_data`` every cycle with
nothing in front of them. A captured request counts only if ``rp_req_ready``
was high in the cycle it was presented. It then spends one cycle in the intake
register, which is L0, and either takes the slot or moves to the skid
register.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Stage
     - Place
     - Work
   * - L0
     - west edge
     - Request in the intake register, decoded, malformed and non-canonical
       checks, credit taken. The slot is arbitrated, and the winner's IOTLB set
       index is hashed and its set's valid and pseudo-LRU bits are read,
       corrected for a clear, fill or flush at the edge that ends L0. The
       winner's slot kind and cache operations are decoded into one-hot flops
       for L1, and its set index is also registered one-hot.
   * - L1
     - middle
     - Invalidation stamp (``inv_count``) taken, context-cache set index
       hashed, macro addresses driven. All five macros are read at the end of
       L1. A fill writes its IOTLB way and sets the valid bit at the end of L1.
   * - L2
     - beside the macros
     - 218 ps access, two-way context compare, per-way IOTLB compare on PASID
       and page tag, per-way parity check. Scan and parity clears are decided
       into per-way clear enables, registered for L3.
   * - L3
     - east of middle
     - Valid bits checked again, domain match against the context's domain,
       way select (lowest matching way). The clear enables from L2 take effect
       at the end of L3.
   * - L4
     - middle
     - Access check, response or fault built, credit returned or miss pushed
       to the miss queue, pseudo-LRU update for a hit.
   * - L5
     - west edge
     - The response register loads at the end of L5. A successful untranslated
       write is counted in the current write epoch, which the response
       carries.

A request accepted at edge 0 is in L0 until edge 1 and in L5 until edge 6, so
a hit has ``rp_rsp_valid`` high after edge 6. With one slot lost in the skid
register it is high after edge 7, inside the cap of 8 edges.

Slots
~~~~~

Each cycle gives the L1 slot to one user, in this order of priority:

#. the second slot of a context fill, which is forced,
#. an accepted request waiting in the skid register,
#. an invalidation step from ``inv_seq``,
#. a walk completion (fill and respond),
#. the request in L0,
#. the first slot of a context fill.

The first context-fill slot is granted only when the intake and skid registers
are both empty. The skid register therefore never holds a request in a forced
second slot, and a request loses at most one slot. An earlier order put the
context fill ahead of new requests, and the pipeline model showed that a
request could then lose two slots (finding F1 below).

``rp_req_ready`` comes from a flop and is computed a cycle ahead, by the rule
given in the interface notes (Lookup requests). It falls while an invalidation
step, a completion or a context fill is waiting, so a context fill gets its
first slot within two cycles.

A walk completion enters at L1 in its own slot. If it fills, it writes the
chosen IOTLB way at the end of L1, and its response leaves through L5 in that
slot. At most one response therefore leaves in a cycle. Because the SRAM
macros have no write mask, a context fill takes two consecutive slots. The
first reads the set, and the second writes it back with the new way merged.

Hit rules
~~~~~~~~~

* A way hits only if its valid bit was set when the set was read at L1 and is
  still set at L3. We keep this by recording the clears of the set while the
  lookup is in flight, which is stricter than the rule in one case. A way
  that is cleared and refilled between the lookup's L1 and L3 misses.
* A way whose parity fails does not hit, and its valid bit is cleared at the
  end of L3. A scan step that reads a way with bad parity clears it the same
  way. The lookup then misses and is answered by a walk.
* A hit also needs a context-cache hit and a domain match.
* Among hitting ways the lowest wins. Racing fills can leave one page in two
  ways, and an invalidation clears every way that matches.
* When a fill and a clear reach the same IOTLB valid bit at one edge, the fill
  wins. The models take the opposite order (see Protocol model checking).

The re-check at L3 is required. ``inv_seq`` bumps ``inv_count`` for the last
time in the cycle after the grant of its last step, while that step is still
in L1 to L3, and a lookup that read the set earlier relies on the re-check to
see the step's clears.

Requests the pipeline answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Malformed and non-canonical requests fault even when translation is disabled.
With ``CONTROL.TE`` = 0 a request takes a slot and passes L0 to L5 with the
latency of a hit, but touches neither cache. A fault returns a zero physical
page, size and permissions.

The access check runs at L4, for hits and walk completions alike, and only for
untranslated accesses. It tests read, write, execute and privileged access in
that order. The walker does not check the access, so a walk for a denied
access still fills the IOTLB with the real translation.

``lookup_write`` pulses for every successful untranslated write response that
leaves L5, pass-through responses and walk completions included. The root port
must retire each such write, as the interface notes require.

``pipe_old_busy`` is high while a completion in L1 to L5 or a lookup in L2 to
L5 is old. A completion is old from its grant if the walker marked it stale
(``cpl_stale``), and any entry in L1 to L5 becomes old once its stamp differs
from ``inv_count`` and stays old to L5, so a count that wraps back to the
stamp does not make it current again. A lookup in L1 takes the current count
and is never old.

IOTLB
-----

The IOTLB has 1,024 entries in 256 sets of four ways, one 256x128 macro a way.
Entries are kept at 4 KiB granularity. A larger page is cached as the 4 KiB
part that was asked for, and the entry keeps the page size for the ATS
completion and for range invalidation. Valid bits live in flops so that a
global flush takes one cycle.

.. list-table:: IOTLB entry
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 15:0
     - Domain ID
   * - 35:16
     - PASID
   * - 36
     - PASID valid
   * - 64:37
     - Page tag, page bits 35:8
   * - 100:65
     - Physical page, HPA bits 47:12
   * - 102:101
     - Page size
   * - 107:103
     - Permissions R, W, X, P from bit 103, bit 107 reserved and zero
   * - 111:108
     - Even parity. Bit 108 + k covers bits 27k + 26 to 27k.
   * - 127:112
     - Zero

The set index is page bits 7:0 XOR page bits 15:8. Page bits 15:8 are in the
tag, so the set and the tag give back the whole page for range invalidation.

The IOTLB is keyed on the PASID valid bit and the PASID as the request sent
them. In mode 1, where translation ignores the PASID, requests with and
without a PASID therefore fill separate entries.

A fill goes to the lowest invalid way of the set, else to the way that the
pseudo-LRU tree names. The tree bits sit in flops without reset and have one
write port, which a fill at L1 and a hit recorded at L4 share. A hit in the
same cycle as a fill is not recorded.

A scan step compares every way of its set at L2 as ``step_match`` asks. Bit 0
compares the domain, bit 1 the PASID valid bit and PASID, and bit 2 the page
bits max(step order, entry size order) and above. A step with no match bits clears
every valid way of the set. A step kind of 4 or more takes a slot and does
nothing.

The valid and pseudo-LRU bits of 256 sets are wide loads, so every control
that reaches them comes from a flop:

* The slot kind and the cache operations of L1 (lookup read, scan, IOTLB
  flush, context flush, device context clear, fill) are decoded at L0 into
  one-hot flops.
* The set index is kept as one-hot flops, one 16-bit vector for each nibble,
  for L1 and for L3.
* Scan matches and parity failures are combined at L2 with the valid mask into
  per-way clear enables. These are registered and clear the set at the end of
  L3, as before.
* In a completion slot with a fill, all four ways are read-enabled, and only
  the chosen way is written. The extra reads reach no register. A fill whose
  stamp check fails at L1 writes nothing, and that check is applied at the
  last gate of each valid and pseudo-LRU bit because it arrives last.

Context cache
-------------

The context cache holds 64 sets of two ways in one 64x256 macro, one set a
word. Each way is the 128-bit context entry in its memory layout, with the
requester ID kept in bits 111:96. The set index is requester ID bits 5:0 XOR
bits 11:6 XOR bits 15:12. Valid bits and one LRU bit a set are flops.
Contexts that are not present are never cached.

A context fill writes the way whose requester ID matches, else the lowest
invalid way, else the LRU way. Its stamp is the ``inv_count`` of the cycle
before its grant, and the fill is dropped if the count differs in its second
slot. The cycle before is used because a bump in the grant cycle reaches the
walker only at the end of that cycle. Because the write carries the other way
as read one cycle earlier, an entry that was invalidated in the meantime
cannot be restored.

Walker and walk cache
---------------------

Each walk context holds one leader miss and the misses joined to it until the
last of them has answered. The scheduler issues one walk step a cycle, round
robin over the contexts that are ready, and takes waiting leaders in rotation.
A step hashes the walk address, reads one walk-cache bank and compares. It
then either continues with the cached entry or sends a 64-byte read to the
fabric port, with the context number as its AXI ID.

Dispatch and completion are both picked one cycle ahead into registers, to
keep the 16-entry selects out of the cycle that uses them:

* Dispatch binds a waiting leader to an idle context and registers the
  leader's entry and field-slot numbers. The context spends one cycle in a
  start state, in which it loads its first step from the registered entry,
  and takes its first step in the next cycle.
* Among walks with completions ready the walker picks in rotation into a pick
  register, and the completion register loads from it in the next cycle. The
  picked entry stays valid and bound until it is loaded, and it is left out
  of the next pick.

This adds two cycles to every miss, one at walk start and one at completion,
and nothing to a hit.

A nested walk translates every first-stage table pointer through the second
stage. With four levels at each stage, a full miss takes up to 24 reads (four
second-stage walks for the PASID-entry root and the three non-leaf first-stage
pointers, the four first-stage entries, and a last second-stage walk for the
leaf's output), plus the context and PASID-entry reads. Only the walk of the
final page contributes second-stage permission bits, and the walks that
translate table pointers do not. The page size is the smaller of the two leaf
sizes. In mode 2 the PASID table and its root are host addresses. The context
checks for reasons 0x10 and 0x11 come before the mode-0 check.

Miss queue
~~~~~~~~~~

The miss queue has 16 entries, enough for the lookups in flight and
``WALK_CONTEXTS`` queued misses. A leader keeps its entry until its walk
context is released, which happens after its last follower has answered.
``mq_free`` pulses when a follower is loaded into the completion register,
the cycle after it was picked, and when a context is released. Only one
context is released a cycle, and none in a cycle that loads a follower, so at
most one entry is freed a cycle. A release also waits one cycle when a miss
joins the context's leader in that cycle. The context fields of a miss are
kept only for waiting leaders, in 17 - ``WALK_CONTEXTS`` slots (11 with six
contexts).

A miss joins a fresh leader with the same requester ID, PASID valid bit,
PASID and page. The leader may be waiting or walking, and it may already have
answered, as long as it holds its context. No miss joins in a cycle in which
``inv_count`` changes. A stale miss may join a fresh leader. A new leader is
made only when no fresh leader matches, or in a cycle in which ``inv_count``
changes and every older leader turns stale. At most one fresh leader therefore
matches a key, and the join needs no priority among matches.

A leader is judged fresh by its own stale bit in the cycle of the join. The
bit is set at the end of every bump cycle, and it covers the leader while it
waits, in its start state, with its completion in the pick or completion
register, and after it has answered. A new miss therefore never joins a walk
that began before the latest bump.

The leader answers first and alone carries ``cpl_fill``, and its followers
answer after it. ``cpl_fill`` is set for a walk that translated, is not stale
and is not a pass-through, and a change of ``inv_count`` while the completion
waits clears it. A completion that is not a success carries zero ``cpl_ppn``,
``cpl_size`` and ``cpl_perm``. A pass-through completion carries R, W and X
with a size of 4 KiB.

Stale walks
~~~~~~~~~~~

Stale marking is sticky. On any change of ``inv_count``, which the walker
detects against a registered copy, it marks every queued miss, active walk and
completion waiting for its slot stale. A leader in its start state and an
entry in the pick register are still queue entries, so they are marked with
the rest. A miss that arrives with a stamp other than ``inv_count`` is stale
on arrival, and a miss pushed at the same edge as a bump is judged by this
comparison. A stale walk still responds, but it fills nothing, neither the
IOTLB, the context cache nor the walk cache. ``walk_stale_busy`` stays high
until every stale miss, walk and waiting completion has been granted its last
response slot, and it covers the start state and the pick register in the same
way. Covering the waiting completions is finding F3 below.

Walk cache
~~~~~~~~~~

The walk cache keeps second-stage, first-stage and PASID-table entries as
separate kinds, keyed on the kind and host address bits 47:3, one entry a
word. Four banks of 256 sets are chosen by an XOR-fold hash, and a colliding
fill overwrites. Only present entries are cached.

The 1,024 valid bits are read in the probe cycle. The walker folds the hash
from each walk context's own registers, and the probe register takes the
hash of the granted context with the key, together with two 32-bit one-hot
vectors of hash bits 9:5 and 4:0. These select the valid bit through an
AND-OR tree, so no hash or decode stands in front of the read, and the probe
keeps its three cycles. A fill registers its hash with its key in the same
way.

One fill waits in a register until its bank is not probed. A new fill is
dropped while one waits, a bump clears the waiting one, and no fill is
written in the ``wc_flush`` cycle (finding F2 below).

The walker offers context fills only for present entries read by fresh walks.
One fill waits for its slots, a second is dropped, and a bump withdraws the
waiting one.

Fabric port
-----------

The R channel is registered at the east edge in 512 flops behind a clock gate
whose test enable is ``scan_en``. For a walk or context read, the next cycle
selects the 128 bits that the read was issued for, by a quarter table with one
entry for each walk context. For an invalidation-queue read, the four 128-bit
descriptors of the line go west on four consecutive cycles while
``axi_rready`` is held low. The next value of ``axi_rready`` is decoded from
``axi_rvalid`` and ``axi_rid`` in the cycle in which the line is taken, not
from the registered ID. A beat that follows the line in the next cycle is
therefore held by the fabric and cannot overwrite the R register before the
line's last descriptor has been selected. Only the selected 128 bits, the ID
and RRESP travel west, and they are registered again before the walker and
``inv_seq``. A read answered with SLVERR or DECERR ends the walk with status
3, reason 0x20, and caches nothing. On a descriptor fetch it stops the
invalidation queue with an error status.

AR requests come from the walker (walk, context and PASID-entry reads) and
from the invalidation queue fetch. AW and W come from the page request drain
and from wait-descriptor status writes. Each arbiter alternates when both of
its sources ask. The output buffers drive valid from flops, and address and
data through a 2:1 select on the read pointer flop. The fabric port always
raises AW and W valid in the same cycle, and B is registered before ``prq`` and
``inv_seq``.

Page request queue
------------------

``rp_prq_ready`` is high whenever the core domain is out of reset. A page
request held at the root port would block the device's later posted messages,
ATS invalidation completions among them, and every later wait would hang. A
request is stored when the on-chip queue has room and ``CONTROL.PRE`` is set.
Otherwise it is dropped and ``STATUS.PRO`` is set, and if it is the last of its
group the block answers it with an automatic page group response on
``rp_ats_inv_``. The automatic response carries code 0 (success). The device
then retries its translation, faults again and sends a new page request,
which finds room once software has drained the queue.

A last request dropped while ``CONTROL.PRE`` is clear is written into the
on-chip queue like a stored request, and a flag flop of its entry marks it as a
held response. When the drain reaches it, the entry goes to ``inv_seq`` as an
automatic response instead of to memory, and it needs no room in the queue in
memory. Entries leave in order, so a held response leaves only after the
requests stored before it. Under the total page request allocation of 128
given in the interface notes, the on-chip queue is then never full for a
device that keeps to its allocation, and no automatic response is lost. A last
request that finds the on-chip queue full is answered from an overflow queue of
four entries in flops, and a response that finds that queue full is lost. Only
devices beyond their allocation reach the overflow queue. A held response at
the drain goes to ``inv_seq`` ahead of the overflow queue, so that the drain to
memory moves on.

Stores have the two macros in every cycle they need them, and a drain read
takes a free cycle. The drain keeps one write outstanding and frees the entry
on its B response. It goes on while ``CONTROL.PRE`` is clear.

Invalidation sequencer
----------------------

``inv_seq`` fetches 64-byte lines of four 128-bit descriptors from the
invalidation queue and runs them in order. Its line buffer holds one line. A
fetch is issued when the line is used up, ``IQ_HEAD`` has been stable for a
cycle, ``CONTROL.QIE`` is set, ``STATUS.IQE`` is clear and descriptors are
waiting. The descriptors of the line that may run are fixed from ``IQ_TAIL``
when the fetch is issued.

Context-cache and IOTLB descriptors run as follows:

#. ``inv_count`` is bumped, and the whole walk cache is cleared in the same
   cycle (``wc_flush``).
#. The steps run from the next cycle, one pipeline slot each. A global flush
   is one step, a device context flush is one step, and a domain, PASID or
   page-range IOTLB invalidation scans sets 0 to 255 in 256 steps.
#. ``inv_count`` is bumped again in the cycle after the last step is granted,
   and the descriptor is done.
#. One more cycle advances ``IQ_HEAD``.

Every lookup takes the count at L1. A walk whose stamp is older than the
latest bump still responds but never fills any cache. The second bump also
makes stale the walks that started during the scan.

Fills are not held off while the steps run. A walk that is still fresh
between the two bumps belongs to a lookup made after the first bump, which
comes after software changed the tables, and from that bump on the walk
cache holds only fills of such walks. Everything it caches is therefore read
from the new tables. A lookup that takes its slot before the last step has a
stamp older than the second bump, so its walk fills nothing even where it
read an entry that the step clears later, such as a context that a context
step removes after the lookup read it. The walk cache itself is cleared
whole at the first bump and is not scanned.

A device-TLB descriptor sends an ATS invalidation on ``rp_ats_inv_`` and is
done once the message is in the output buffer. ITAGs are handed out in
rotation over 32, and a descriptor waits until the ITAG at the counter is
free. Completion bits of ITAGs that are not outstanding are ignored. A page
group response descriptor is done when its message is in the output buffer.
Automatic page group responses are sent between descriptor messages.

A device-TLB descriptor does not wait for older lookups or stale walks, only
for the descriptors ahead of it. By then every cache invalidation queued
before it has made its second bump, so a request accepted after the ATS
invalidation has left sees every clear, never joins a stale leader and
finds only fills of fresh walks in the walk cache. It is answered from the
new tables. A request accepted earlier may still be answered from the old
tables after the ATS invalidation, and even after the device's completion.
The device had that request outstanding when the invalidation arrived, so it
discards the result, as the interface notes require. Only a wait holds for
such lookups and walks.

A wait descriptor completes in this order:

#. It waits until no ITAG is outstanding, ``pipe_old_busy`` and
   ``walk_stale_busy`` are low, and the next epoch's count is zero
   (``close_ok``).
#. It closes the current write epoch, and ``rp_wr_epoch`` advances.
#. It waits for ``old_drained``, which needs the guard to have passed and
   every other epoch to read drained.
#. If its status write is requested, it writes the status and waits for the
   B response. A B error sets ``STATUS.WSE``, and the descriptor is done all
   the same.

A descriptor fetch error or a bad descriptor type sets ``STATUS.IQE`` and
leaves ``IQ_HEAD`` unchanged. Fetching stops until ``cfg_regs`` has shown IQE
set and then cleared, and the descriptor is then fetched again. With
``CONTROL.QIE`` clear nothing new starts, and a descriptor or fetch in progress
completes. ``qi_busy`` is high while a descriptor or fetch is active, or while
QIE is set, IQE is clear and descriptors are waiting.

Write-order tracker
-------------------

``wr_order`` keeps four epochs of 10-bit counts of translated writes in
flight. Each cycle it takes two increments and one decrement:

* a successful untranslated write leaving L5, counted in the current epoch,
* a device-translated write on ``rp_wr_issue``, counted in the epoch that it
  names,
* a retire on ``rp_wr_retire``, taken from the epoch that it names.

``close_ok`` and ``old_drained`` are flops computed from the next counts, so
the drained check sees the issues and retires of its own cycle.
``rp_wr_epoch`` is the current-epoch flop itself. After a close, ``old_drained``
first rises 4 cycles after the closing edge. That guard covers the epoch flop
out, the root port's sample and the registered issue strobe coming back, and
the root port's part in it is given in the interface notes (Write ordering).
An epoch is reopened only when its count is zero.

Register port crossing
----------------------

``cfg_port`` launches ``x_write``, ``x_addr``, ``x_wdata`` and ``x_req`` from
one ``cfg_clk`` edge, and a new access waits until the synchronized ``x_ack``
is low. ``cfg_regs`` synchronizes ``x_req`` in ``u_cfg_regs.u_req_sync``, and
``cfg_port`` synchronizes ``x_ack`` in ``u_cfg_port.u_ack_sync``. The
qualified data are ``x_write``, ``x_addr`` and ``x_wdata``, held while
``x_req`` is high, and ``x_rdata``, taken only on the synchronized
acknowledge.

A write's acknowledge carries the register's old value on ``cfg_rdata``. A
hardware set pulse wins over a W1C write in the same cycle. Once ``cfg_ack``
has risen, the four-phase sequence finishes even if the core domain resets.
After a cfg reset, ``x_ack`` falls within two ``cfg_clk`` cycles of ``x_req``
falling.

Protocol model checking
-----------------------

The invalidation protocol was model-checked in Murphi before its RTL was
written. ``make model`` runs two models, each compiled for two threads, and
stops a model that runs past five minutes.

* ``model/messages.m`` holds the messages between lookups, walks, fills,
  invalidations, waits, device messages and write epochs, with the port delays
  of ``rp_wr_`` and ``rp_ats_``. A message that a state does not expect is an
  error. Deadlock detection is on.
* ``model/pipeline.m`` follows the lookup pipeline cycle by cycle, with its
  skid register, its fill and invalidation slots, the IOTLB, context cache and
  walk cache, and only the stalls and bypasses stated here.

Both run at the smallest size at which requests collide.

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``model/messages.m``
     - ``model/pipeline.m``
   * - lookups
     - 2 (one ATS request, one untranslated write)
     - 3, each an untranslated write
   * - credits
     - not modelled
     - 3
   * - IOTLB ways
     - 2
     - 2
   * - writes
     - 2 (one device-translated, one untranslated)
     - up to 3 in flight
   * - epochs
     - 2
     - 2
   * - guard
     - 4 cycles
     - 4 cycles
   * - descriptors
     - an IOTLB invalidation of one step, a device-TLB invalidation, then
       two waits
     - one IOTLB step, or a context step and then an IOTLB global flush,
       then one wait

The models check these properties:

* After a wait, no stale translation is left in the IOTLB, the walk cache, the
  context cache or the device's ATS cache.
* After a wait, no write made under the old translation is still in flight,
  and no stale ATS completion reaches the device.
* The epoch counts match the writes in flight, never overflow, and a retire
  never finds its epoch empty.
* A hit is valid no later than 8 cycles after acceptance, and the skid
  register never loses a second slot.
* Every lookup is answered and every wait completes.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/messages.m`` leaves out:

* the context cache and its two-slot fill, which ``model/pipeline.m`` has,
* faults and pass-through,
* more than one page, set or walk context,
* page requests and automatic page group responses,
* the status write and its B response (the wait is done when ``old_drained``
  is seen),
* AXI errors and resets.

Its pipeline stages are events in any order, with L0 and L1 as one event, and
their cycle timing is left to ``model/pipeline.m``. The device writes only
under the old translation, and traffic stops after the last wait. Epoch
numbers wrap at 2 instead of 4, so the second wait exercises the reopen rule.

``model/pipeline.m`` leaves out:

* ATS requests and device messages, device-translated writes and the
  ``rp_wr_`` strobes, which ``model/messages.m`` has,
* faults and pass-through,
* the second context way and other devices,
* more than one page, set or walk context,
* the scan of other sets (a scan is one step),
* the walker's own cycle timing (it takes one step in any cycle it chooses).

Every lookup is an untranslated write, and the root port holds requests back
while three lookups and writes are in flight. Epoch numbers wrap at 2.

Assumptions
~~~~~~~~~~~

The models rest on these rules outside the block. The interface notes give
them as obligations.

* The root port's posted queue is in order. It may forward an ATS completion
  in the same cycle in which the write ahead of it samples the epoch.
* A write's retire never comes before its issue, and the same cycle is
  allowed.
* ATS completions and invalidations may be reordered on the way to the
  device.
* The device discards the result of a translation request that was
  outstanding when an invalidation arrived. ``model/messages.m`` fails
  without this rule.

Findings
~~~~~~~~

Each counterexample is a case of the testbench run ``test=model_cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 42 36

   * - Finding
     - Model
     - Failing case
     - Fix
   * - F1
     - ``model/pipeline.m``
     - With the context fill ahead of new requests, a request accepted at
       edge 0 lost the slot at edge 1 to the fill's read, then lost the forced
       write slot at edge 2 from the skid register. Its hit was valid only
       after edge 8.
     - The first context-fill slot has the lowest priority and is granted
       only with the intake and skid registers empty.
   * - F2
     - ``model/pipeline.m``
     - A walk that read the old table was marked stale only at the edge of
       the bump, so it refilled the walk cache in the ``wc_flush`` cycle and
       the old entry outlived the wait.
     - No walk-cache fill is written in the ``wc_flush`` cycle.
   * - F3
     - ``model/messages.m``
     - A completion waiting for its slot was not marked stale and held
       neither ``pipe_old_busy`` nor ``walk_stale_busy``. A miss walked the
       old table, software changed the entry, both bumps passed, the wait
       closed and completed, and the completion then took its slot and
       returned the old translation.
     - Completions waiting for their slot are marked stale too, and
       ``walk_stale_busy`` covers them.

The guard of 4 cycles is what this specification requires. With a guard of 1
the model still passes, which leaves 3 cycles of margin, and with a guard of 0
it fails. Each model was also seen to fail on variants with one of the fixes
taken out.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 12 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``model/messages.m``
     - 6,273,359
     - 27,427,221
     - 160 s
     - no error
   * - ``model/pipeline.m``
     - 1,410,374
     - 4,641,644
     - 151 s
     - no error

Both ran with two threads. The state counts do not depend on the machine, and
the times vary by a few percent from run to run.

Unchecked difference
~~~~~~~~~~~~~~~~~~~~

When a fill and a clear reach one valid bit at the same edge, both models let
the clear win, while the IOTLB lets the fill win. The fill wins only when the
walk's stamp still equals ``inv_count`` at its L1, which means the walk is not
stale under the current descriptor. We expect that order to be safe as well,
but it has not been model-checked.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.000 ns
     - Everything but ``cfg_port``. It is the 32 GT/s link rate divided by 32.
   * - ``cfg_clk``
     - 5.000 ns
     - ``cfg_port``, asynchronous to ``core_clk``.

Both resets are active low, asserted asynchronously and released through a
``reset_sync`` in their own domain, which releases two edges after its input.
All flops behind them use synchronous reset, because the kit's scan flops have
no asynchronous reset. The edges at which each port is ready again are given
in the interface notes (Resets).

``core_rst_n`` is shared with the root port's transaction layer and the
fabric's port, as an AXI4 interface requires. A core reset drops all work in
flight on both sides, and requests accepted before it get no response.
``cfg_rst_n`` resets only ``cfg_port``. The register port crosses with a
four-phase request and acknowledge, which lets either side be reset alone.
``core_rst_n`` also reaches the cfg domain through its own ``reset_sync``,
and ``cfg_port`` registers that output twice more
(``u_cfg_port.u_core_reset_sync``) before its handshake reads it. While this
view shows the core domain in reset, ``cfg_port`` ignores the acknowledge,
keeps ``cfg_ack`` low and holds the access until the core domain is out of
reset. No port accepts a transfer while the logic behind it is in reset.

A ``reset_sync`` output falls at any time against its clock, and flops that
take it at the same edge can then disagree. Within the domain that is being
reset this does no harm, because the whole domain is reset at the next edge.
The register port crossing is read from the other domain, so we keep such
disagreement away from it:

* ``cfg_port`` reads the core reset only through the two extra flops. Read
  directly, one edge could clear ``x_req`` while ``cfg_ack`` and the state
  stay as they were, and the access would then be neither acknowledged nor
  held.
* ``cfg_regs`` takes its own reset through a ``sync_bit``
  (``u_cfg_regs.u_regs_reset``). It enters reset at one edge, two
  ``core_clk`` edges after the rest of the core domain, and leaves it two
  edges after the rest. Taken directly, one edge could clear ``x_ack`` while
  the synchronized request survives, and ``x_rdata`` would then reload under
  a read that ``cfg_port`` may still be taking.
* ``cfg_port`` loads its held fields only while ``x_req`` is low, which in
  normal operation is always the case in idle. The first edge of a cfg reset
  can reach the state and ``x_req`` apart, and without that condition the
  fields could reload at the next edge while the core domain is still
  performing the request. A ``cfg_port`` that is reset alone can therefore at
  most raise ``x_req`` for one ``cfg_clk`` cycle with a whole access, which
  the core domain performs once or not at all.

The fields that cross (``x_write``, ``x_addr``, ``x_wdata`` and ``x_rdata``)
have no reset. The three reset synchronizers and the reset timing at the
ports are unchanged. The cfg domain sees a core reset from the third
``cfg_clk`` edge after ``core_rst_n`` falls, and takes an acknowledge again
from the fourth edge after the first edge that samples ``core_rst_n`` high.

There are two modes. In ``func`` the clocks run at the periods above. In
``shift`` both clocks run at 10 ns with ``scan_en`` = 1 and ``scan_mode`` = 1.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses 16 chains. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``cfg_clk``. ``scan_in`` is unread and ``scan_out`` tied low in the RTL, and
both are stitched after synthesis. The reset synchronizer flops stay off the
chains, and ``scan_mode`` forces their outputs inactive. A chain never ends on
a synchronizer's first stage.

Clock gates are ICGs (``ICGx*``) with ``scan_en`` on their test enable. They
are inferred in synthesis, and RTL that gates a clock explicitly does so
through ``clock_gate``. The one explicit gate is on the 512-bit R register of
``fabric_port``, which therefore has a ``scan_en`` input.

Floorplan
---------

Outline
~~~~~~~

The outline is the synthesized area of cells and macros at 52% utilization,
about 1.6:1 wide, and is fixed at RTL freeze. The frozen outline follows the
synthesis with six walk contexts: a die of 268.326 x 169.29 um (45,425 um2)
and a core of 264.006 x 164.97 um (43,553 um2), 2.16 um in from each edge.

.. list-table:: Macro area from the LEF sizes
   :header-rows: 1
   :widths: 26 18 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722.3
   * - Total
     -
     - 11
     - 13,514.2

Synthesis with six walk contexts gives 9,138 um2 of cells (run synth-01).
Cells and macros together take 22,652 um2, and at 52% utilization the core
needs 43,561 um2. At 1.6:1 that is 264.0 x 165.0 um. Rounded to 4,889 sites of
0.054 um and 611 rows of 0.27 um, the core is 264.006 x 164.97 um, which keeps
52.0%. The die adds 2.16 um on every side, so it is 268.326 x 169.29 um. The
cells fill about 30% of the area left beside the macros.

The plan estimated 8,000 um2 of cells (50,000 cells at about 0.16 um2), which
gave a core of 257.3 x 160.8 um. The hold-buffer shares below still use that
estimate.

Macro placement
~~~~~~~~~~~~~~~

The 256x128 macros are 84 um tall. The core is under 180 um tall, so they
stand in one row along the north edge, which has no signal pins, and not as
two blocks of four in the northeast and southeast. From west to east the row
holds the IOTLB ways as two facing pairs and then the walk-cache banks as two
facing pairs. The macro pins are all on one side, and in each pair the west
macro is mirrored (MY) and the east one is R0, which faces the pins of both
into a 12 um channel between them. The pairs stand back to back. The row is
8 x 16.72 + 4 x 12 = 181.8 um long and ends 15 um short of the east edge, so
it starts 67.2 um from the west edge.

The context-cache macro stands at the west end of the north row, 12 um west of
the first IOTLB way. It is R0, top-aligned with the ways, with its pins facing
west toward the intake and L1 logic, and 22.0 um from the west edge. The plan
placed it south of the IOTLB, where it formed one column with the page request
pair. A trial global route of that floorplan overflowed 3,154 times, mostly on
M4 and M6 across the column (run place-01).

The two page request macros stand back to back at the middle of the south
edge, flush with the edge, with their pins facing outward. A channel between
them would leave short rows that the grid cannot reach. The south pins keep
2 um clear of them.

Macros are placed R0 or MY only, never rotated, by a script that finds them by
name.

Bands and channels
~~~~~~~~~~~~~~~~~~

* The north row holds the context-cache macro and the eight 256x128 macros,
  with the per-way IOTLB compare in the IOTLB channels.
* The west band (67 um wide below the row's west end) holds the ``rp_`` pins,
  intake, the response register, ``wr_order`` and the ATS ports. The
  context-cache macro stands in its north part.
* The east band (15 um wide) holds the AXI pins, the R register and field
  select, and the AW, W and B registers.
* The south band (about 81 um tall) holds the walker contexts in the middle
  and east, the ``prq`` macros at the middle of the south edge, ``inv_seq``,
  and ``cfg_port``, ``cfg_regs`` and the scan pins on the south edge.

Each channel holds the pins of two macros, 267 signal pins each, on M4 along
84 um. The four ways of one set share the fill data and the address, and the
two macros of a pair take one 128-bit write bus, one 8-bit address and their
own enables. An IOTLB channel sends south a hit bit and about 63 result bits a
way and takes in the 49-bit compare key, which makes about 320 signals across
its south end. Only one walk-cache bank is read in a cycle. The two banks of a
pair can then share one 128-bit return path, and a walk-cache channel carries
a similar count. The vertical layers M3, M5 and M7 give about 770 tracks
across 12 um (pitches of 36, 48 and 64 nm). The channels stay below half of
their tracks after the power straps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pitch
   * - west
     - ``rp_``
     - 497
     - M4, M6
     - 0.33 um a pin over 165.0 um, 0.66 um a pin on each layer
   * - east
     - ``axi_``
     - 920
     - M4, M6
     - 0.18 um a pin, 0.36 um on each layer (7 M4 or 5 M6 tracks)
   * - south
     - ``cfg_``, ``scan_``, ``cfg_clk``, ``cfg_rst_n``
     - 119
     - M5, M7
     - 1.9 um a pin over the 226.6 um beside the page request macros
   * - north, west end
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5, M7
     -

The counts follow the port tables of the interface notes. The east edge is the
densest. Pins there are spread over the full height of the east band, beside
the end of the macro row.

Clock tree
----------

``core_clk`` enters at the northwest corner from the die spine. The tree
builder drives it straight to the root of the tree in the middle of the sinks,
where it splits into a register tree and a tree of the clock gates. Each gate
drives a small tree of its own, and the gates are clustered by eight within
80 um so that the gate tree has no long wires. Clock buffers are SLVT
``BUFx12`` with a ``BUFx16f`` root, and the global router keeps clock nets on
M4 to M7. ``cfg_clk`` has its own small tree.

The SRAM clock pins are left off the tree during CTS, because the tree builder
would put them on a macro tree of their own. Each SRAM then gets a buffer of
its own beside its clock pin, fed two levels above the nearest leaf buffers,
so that its clock arrives about one buffer before the registers that drive its
inputs (see Hold buffers below).

After the tree is built, a clock net whose worst load reads over 45 ps at SS
on the placement estimate gets a second driver for the far half of its loads,
a long net with one load gets a buffer halfway, and a gate too weak for its
net becomes ``ICGx8DC``. The routed wires read slower than that estimate, so
the ECO on the routed database splits the clock nets that still read over
50 ps. Its new drivers load the nets above them, so up to three rounds on
the routed result then give the driver of each clock net with a pin over
55 ps at SS the kit's strongest master of its kind (``BUFx24``,
``ICGx8DC``) and move each slow clock buffer more than 10 um from its driver
halfway towards it, routing the changed nets between rounds. Every pin of
the clock network meets the 60 ps clock transition in both modes at every
corner: 56.9 ps at worst (FF, a clock gate's clock input) in run full-15
(flow 2c19dbb), 48.8 ps at the register clock pins at TT.

After the tree is built, the leaf drivers that are early against the 90th
percentile of the leaves at the slow corner get delay buffers at their inputs.
The tree builder leaves the sinks in the macro channels and along the north
band 60 to 90 ps later than the rest, and this narrows the skew without
moving the latest sinks.

The targets at the slow corner are a skew of 80 ps and an insertion delay of
350 ps to every sink, the far east macros included. Registers on port paths
must be within 25 ps of their mean arrival, against the sign-off window of
50 ps.

We planned a trunk of strong buffers along the south edge of the macro row
and expected about 300 ps of insertion. The trunk was not built, because the
stock tree builder takes its taps only as separate trees and then leaves the
gated branches unbalanced. The tree as built has about ten stages from the
port to a register, and its earliest register is at about 340 ps at the slow
corner, so the insertion target is missed. The trials are recorded in run
cts-01 and the measured figures in the table at the end.

A tree fed from the west end would fail the port-register window. The east
sinks would be about 85 ps later at SS, and with 80 ps of skew the 497 west
port registers at 0 ps and the 920 east ones at +80 ps would have a mean of
+52 ps, which puts every west register outside the 50 ps window.

Power
-----

The supply comes from the die's bumps, VDD and VSS each on a 50 um pitch,
with the VSS bumps 25 um off the VDD bumps in both directions. The grid has
these layers:

* M1/M2 rails along the rows,
* M5 pairs every 10.8 um in the cell area, one at the center of each
  channel between SRAMs, and every 5.4 um over the SRAMs,
* M6 pairs every 5.4 um, and every 2.7 um over the page request SRAMs,
* M7 pairs every 5.4 um, which take about 24% of the M7 tracks,
* an M8/M9 mesh aligned with the bumps, ten 1.6 um straps in every 50 um.
  Three straps of each net lie under every 16 um pad, and each gap between
  pads holds one strap of each net.

Signals use M1 to M7 only. The SRAM supply pins are M4 bars across each
macro, and the M5 straps cross them. A bump feeds its net at every M8 to M9
via of that net under its pad.

The M7 pairs were first 10.8 um apart, where VSS over the page request macros
at the south edge dropped 2.4%. The plan's half-pitch M8/M9 mesh over the
macro row is not used. Halving the M8/M9 pitch everywhere moved the first
floorplan estimate only from 3.30/3.92% to 3.24/3.81% (VDD/VSS, run
place-01), while a mesh that missed the bumps left some pads with no strap of
their own net.

.. list-table:: SRAM power (requirement figures)
   :header-rows: 1
   :widths: 30 12 14 14

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - 256x128
     - 8
     - 4.0
     - 32.0
   * - 64x256
     - 1
     - 2.5
     - 2.5
   * - 128x64
     - 2
     - 1.5
     - 3.0
   * - Total
     - 11
     -
     - 37.5

Sign-off takes the logic power from the activity of the workload run of the
testbench.

Static IR estimate
~~~~~~~~~~~~~~~~~~

The limit is a static drop of 2% per rail. The densest part is the macro row,
which carries 32 mW in 181.8 x 84 um (15,268 um2), or 2.1 W/mm2. We scale a
known ASAP7 grid with bumps 50 um apart on each rail, which read 2.7% at 1.6
W/mm2 with one feed point a bump and 1.3% with points across a 16 um pad, and
add 0.2% for the block's own lower grid.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Feed
     - Scaled drop
     - With own grid
   * - one point a bump
     - 3.5%
     - 3.7%
   * - points across each pad
     - 1.7%
     - 1.9%

Only the feed across the pad comes under 2%, and with little to spare. The
row now also holds the context-cache macro (2.5 mW in 1,556 um2), which does
not raise its density. We therefore feed across the pads, put three straps of
each net under every pad and estimate the drop at the first floorplan, before
the outline is fixed.

The estimate at the floorplan runs after the grid is built, at the slow
corner (0.63 V) and at the typical corner (0.70 V), which sign-off judges.
Both are solved with the slow corner's layer resistances. The platform gives
M8 and M9 no resistance, so the estimate takes sign-off's value for both. The
loads are:

* each macro's power from the table above, added to its own Liberty power,
* the cell power at an input activity of 0.1, without the macros, spread over
  the rows by length and drawn through each row's interior tap cells.

The row end caps share the tap master but stand beyond the last M5 strap, so
they take current only in a row that has no interior tap. An earlier estimate
drew 77% of the cell current through them. The feed points of the estimate
are written out for sign-off's power sources, so both drive the same nodes.

.. list-table:: Static IR estimate at the floorplan (share of supply)
   :header-rows: 1
   :widths: 34 16 16

   * - Corner
     - VDD
     - VSS
   * - slow, 0.63 V
     - 1.35%
     - 1.99%
   * - typical, 0.70 V
     - 1.23%
     - 1.65%

Both rails are within 2% at both corners, VSS at the slow corner by only
0.01%. These figures rest on typical-only macro powers and an assumed
activity, so they are estimates. The earlier estimate on the same outline read
4.44/4.59%.

Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C, with 5% OCV and 30 ps of uncertainty.
The SRAM views are typical only. They carry a 10% derate, and every figure
that depends on them is an estimate. Hold is checked at SS and FF with 5 ps of
uncertainty for A0 and 10 ps for B0.

Stage L2
~~~~~~~~

L2 is the tightest pipeline stage, because the four 128-bit ways converge on
their compares right after the access. Cell delays below are from the LVT SS
tables at light load, with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 60 16

   * - Item
     - ps
   * - SRAM clock to output, 218 ps typical with the 10% derate
     - 240
   * - wire from the macro pins into the channel
     - 20
   * - 49-bit compare (XOR and three levels of 4-input reduction)
     - 170
   * - wire to the L3 register
     - 20
   * - flop setup
     - 15
   * - uncertainty
     - 30
   * - skew, full 80 ps without credit for the planned macro arrival
     - 80
   * - Total
     - 575

This leaves about 425 ps of the 1,000 ps cycle. The two-way context compare on
the 64x256 macro is shorter.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Path
     - External (ps)
     - Left inside, after 30 ps of uncertainty
   * - ``rp_`` input
     - 400
     - 570 ps for a buffer, wire and setup
   * - ``rp_`` output
     - 450
     - 520 ps for clock to output, wire and the port buffer
   * - ``axi_`` input
     - 550
     - 420 ps. The ready inputs feed only the two-entry buffer pointers,
       a few gates deep. ``axi_rvalid`` and ``axi_rid`` also reach the
       ``axi_rready`` flop and the R register's clock gate, about three
       gates deep.
   * - ``axi_`` output
     - 550
     - 420 ps
   * - ``cfg_`` input and output
     - 2,000
     - 2,970 ps of the 5 ns period
   * - all ports in ``shift``
     - 20% of 10 ns
     - 7,970 ps

The 512-bit read bus crosses the east edge only into the R register. The
selected 128 bits, the ID and RRESP then have a full cycle to reach the walker
and ``inv_seq``, up to about 200 um west. On M6, 200 um is about 2.4 kohm and
35 fF, which two repeaters cover in well under half a cycle.

Hold buffers
~~~~~~~~~~~~

The 11 macros have 1,514 input pins with a 50 ps hold requirement at every
corner (address, data, chip enable and write enable).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 12

   * - Macro
     - Inputs
     - Count
     - Pins
     - Hold
   * - 256x128
     - 138
     - 8
     - 1,104
     - 50 ps
   * - 64x256
     - 264
     - 1
     - 264
     - 50 ps
   * - 128x64
     - 73
     - 2
     - 146
     - 50 ps

At FF a launching flop gives about 30 ps from clock to output. With the macro
clock arriving together with that flop's clock, each pin lacks about 25 ps
(A0) or 30 ps (B0), which is two or three ``BUFx2`` at about 13 ps each. If
the macro clock arrives later, the count grows by about one buffer for every
13 ps, and at five buffers a pin the share passes the A0 cap.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 16

   * - Case
     - Buffers a pin
     - Area (um2)
     - Share of 8,000 um2
   * - arrivals equal
     - 2
     - 221
     - 2.8%
   * - macro clock about 40 ps late
     - 5
     - 552
     - 6.9%
   * - macro clock about 40 ps early
     - 0 to 1
     - 0 to 110
     - up to 1.4%

The cap is 6% for A0 and 8% for B0. We therefore plan the macro clock to
arrive about 40 ps before the registers that drive its inputs. That costs L1
40 ps, where the hashed index has several hundred picoseconds to spare, and
gives the same 40 ps to L2. The share is counted at the first clock tree.

Vt
~~

Flops and most logic are LVT. Clock buffers are SLVT, which took 60 ps off
the insertion delay (run cts-01). Elsewhere SLVT is used only where repair
needs it, at most 32% of cells, counted by the project's own script.

Throughput and sizing
---------------------

One lookup is accepted every cycle and one response leaves every cycle on
hits. Misses overlap up to ``WALK_CONTEXTS`` walks, which is six.

The walk contexts move area most. ``WALK_CONTEXTS`` was planned at 8 and is
set within 6 to 12 after the first synthesis to come nearest 50,000 cells.
That synthesis gave 75,386 cells at eight contexts and 70,270 at six (run
synth-01), about 2,560 cells a context. Both counts are above 50,000, so
``WALK_CONTEXTS`` is 6, the lowest allowed value, and the capability register
reports 6.

RTL freeze
----------

The RTL is frozen at commit d7c639a. It carries the fixes for the second
review's cases and the last timing restructure of the walk cache, and its bench
passes every run (``signoff run --only bench,coverage,mutants`` on commit
f1764e5). From here an RTL change needs a reason from a report, a review or a
failing test, and the reason is recorded with the change in this section.

.. list-table:: Changes after freeze
   :header-rows: 1
   :widths: 22 50 28

   * - Change
     - Reason
     - Evidence
   * - Fabric port quarter table sized by ``WALK_CONTEXTS``
     - The table held 12 entries, but with six walk contexts no walk writes
       entries 6 to 11. Synthesis removed the unwritten entries and read them
       as a free don't-care, while the RTL returns X for them, so sign-off's
       rtl check found 150 ``rd_data`` registers whose next states differ
       from the RTL (run full-03). The table now has one entry for each walk
       context, and an ID at or above ``WALK_CONTEXTS`` selects quarter 0.
     - ``signoff run --only bench,rtl`` on the new synthesized netlist: bench
       16 of 16, 13,057 of 13,078 registers proved equal, 1,525 of 1,525
       macro inputs, no difference in 64 random runs
   * - Stale completions tracked to L5 by a flag, not by their stamp
     - The 4-bit invalidation count wraps after 16 bumps. A walk completion
       made stale by invalidations carried its miss's stamp, which after 16,
       32 or 48 bumps equals the count again. ``pipe_old_busy`` then dropped
       while the completion and the untranslated write behind it were still
       in L1 to L5, and a wait could close its epoch and complete before that
       write was retired. The walker now passes the completion's stale state
       with it (``cpl_stale``), and each stage from L1 to L5 keeps an old flag
       that stays set once its stamp has differed from the count.
     - bench ``test=review_cases +case=9``: with the RTL before the change
       its rounds of 16, 32 and 48 bumps fail (12 mismatches) and its 14- and
       18-bump rounds pass; with the change every round passes, at
       ``WALK_CONTEXTS`` 6 and 12

Surviving mutants
-----------------

Sign-off's mutant check (``signoff run --only design,bench,coverage,mutants``
on the frozen RTL with the bench of commit 7019449) leaves three
survivors. We found no port at which they differ, for the reasons below. These
are arguments from reading the RTL and the netlist, not proofs by a tool.

* ``u_walker.gen_context[4].level[1]`` stuck at 0 in the ``next_size``
  minimum. ``size`` is loaded with 2 at the start of every walk and afterwards
  only with itself or with the minimum of ``level`` and ``size``, so it never
  exceeds 2. The mutated input is used only when ``level < size``, where
  ``level[1]`` is already 0.
* ``exec_state == EXEC_IDLE`` stuck at 1 as the load enable of
  ``u_inv_seq.step_order``. The register then loads ``desc_order`` in every
  cycle, but that value can only change while the sequencer is idle. The
  descriptor line is written only by beats with ID 15, a fetch is issued only
  while no line is loaded, and the line stays loaded until the descriptor is
  done. Only an R beat with ID 15 that answers no read, which AXI4 does not
  allow, would show the difference.
* ``rd_here && rd_error`` stuck at 0 in the ``next_size`` logic of walk
  context 5. The state and the completion code still take the error branch, so
  the walk ends with a fabric error, whose completion carries size 0 whatever
  ``size`` holds, and the next walk reloads ``size`` at its start.

The fourth survivor of the earlier runs, a bit of the walker's dispatch
pointer, is caught by the leader rotation case of ``test=walks``. It fails when
more than 15 leaders that arrived after a waiting leader start ahead of it,
which a rotation over the 16 miss-queue entries never allows.

B0 revision
-----------

A0 tapes out on the base targets. B0 is an ECO on the routed A0 database that
meets the tighter hold and slew targets. The ECO works within these limits:

* the clock tree is frozen and the RTL does not change,
* cells are added, resized or moved by at most 5 um,
* at most 4% of instances are touched.

The ECO result must be equivalent to A0 and still meet setup in every mode and
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Target
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data max transition
     - 150 ps
     - 110 ps
   * - clock max transition
     - 60 ps
     - 60 ps
   * - hold buffers, share of cell area
     - 6%
     - 8%

Measured figures
----------------

The figures below come from the runs recorded under ``runs/``. Until a figure
is measured, the estimate above stands.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - Estimate or target
     - Measured
     - Run
   * - synthesized cells
     - 50,000
     - 73,341 (66,638 without buffers and ties)
     - place-03
   * - synthesized cell area
     - 8,000 um2
     - 9,376 um2
     - place-03
   * - ``WALK_CONTEXTS`` chosen
     - 8
     - 6
     - synth-01
   * - core outline at RTL freeze
     - 257.3 x 160.8 um
     - 264.0 x 165.0 um, frozen
     - place-02, full-01
   * - static IR drop, worst rail
     - 1.9%
     - 1.97% (VSS, slow corner), 1.63% (VSS, typical corner), estimates
     - place-04
   * - setup WNS after placement
     -
     - -42.9 ps (slow corner, ideal clocks)
     - place-04
   * - clock insertion delay and skew
     - 300 ps, 80 ps
     - 596.2 ps, 341.5 ps (routed, flow extraction)
     - full-03
   * - port registers from their mean
     - 25 ps
     - rp\_ 35.8, axi\_ 78.6, cfg\_ 4.1 ps (routed)
     - full-03
   * - hold-buffer share of cell area
     - up to 1.4%
     - 6.3%
     - full-03
   * - SLVT share of cells
     - below 32%
     - 0.04% after placement
     - place-03
   * - hit latency, worst, cycles
     - 7
     - 7
     - ``test=workload``
   * - walks in flight, most
     - ``WALK_CONTEXTS``
     - 6
     - ``test=workload``
