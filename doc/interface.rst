Honolulu-DAF interface
======================

This note gives what is seen at the ports and registers of the three levels, `daf_top`, `daf_lane` and
`daf_assoc`. The function behind them (record format, arithmetic, auction and frame sequence) is in the
specification, the plan note, and is not repeated here. Sizes follow the shared package `daf_pkg`, with
`HASH_WAYS` = 4 ways per bucket (W below).

All stream ports use valid/ready: a transfer happens on a rising `core_clk` edge where both are 1. A source
never withdraws valid or changes data while valid is 1 and ready is 0. Every partition input and output is
registered within a few microns of its pin.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - `core_clk`
     - in
     - 1
     -
     - datapath clock, 933 MHz
   * - `core_rst_n`
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - `fabric_clk`
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to `core_clk`
   * - `fabric_rst_n`
     - in
     - 1
     - fabric
     - fabric reset (HRESETn), active low, synchronous to `fabric_clk`
   * - `det_valid`, `det_ready`
     - in, out
     - 1, 1
     - core
     - detection stream handshake
   * - `det_data`
     - in
     - 128
     - core
     - a header beat, or two detection records (bits 63:0 first)
   * - `det_first`
     - in
     - 1
     - core
     - marks a header beat
   * - `det_last`
     - in
     - 1
     - core
     - marks the last beat of a sub-frame
   * - `mrg_valid`, `mrg_ready`
     - out, in
     - 1, 1
     - core
     - merged stream handshake
   * - `mrg_data`
     - out
     - 128
     - core
     - two output records, slot 0 in bits 63:0
   * - `mrg_kind`
     - out
     - 4
     - core
     - kind of slot 0 in bits 1:0 and of slot 1 in bits 3:2
   * - `mrg_first`
     - out
     - 1
     - core
     - marks the first beat of a merged list
   * - `mrg_last`
     - out
     - 1
     - core
     - marks the last beat of a merged list
   * - `ahb_hsel` ... `ahb_hready`
     - in
     -
     - fabric
     - AHB-Lite slave inputs: `ahb_haddr[11:0]`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`,
       `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_hwdata[31:0]`, `ahb_hready`
   * - `ahb_hreadyout`, `ahb_hrdata`, `ahb_hresp`
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - `ahb_irq`
     - out
     - 1
     - fabric
     - interrupt, level, active high
   * - `scan_en`, `scan_mode`
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - `scan_in`, `scan_out`
     - in, out
     - 13, 13
     -
     - scan chains: bits 7:0 the lanes (two each, `u_lane0` first), 9:8 the association, 11:10 the top's
       `core_clk` registers, 12 the top's `fabric_clk` registers

Output kinds
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - kind
     - record in the slot
   * - 0
     - empty
     - all zeros
   * - 1
     - fused
     - the merge of a short-range record and its matched long-range record
   * - 2
     - short only
     - the short-range record, Doppler corrected
   * - 3
     - long only
     - the long-range record, propagated and Doppler corrected

Detection stream
~~~~~~~~~~~~~~~~

A sub-frame is a header beat (`det_first` = 1) followed by data beats; the beat with `det_last` = 1 ends it.
A header may carry `det_last` itself, for a sub-frame without data beats. Data beats carry records in order,
slot 0 (bits 63:0) before slot 1. Only the first `count` records of a sub-frame are taken, so the second
slot of the last beat of an odd count is ignored. The header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 0
     - kind
     - 0 long-range, 1 short-range
   * - 26:16
     - count
     - records in the sub-frame, 0 to 1,024 (larger values are taken as 1,024)
   * - 43:32
     - ego speed
     - signed, 1/16 m/s
   * - 59:48
     - yaw rate
     - signed, 1/16 degree/s
   * - 75:64
     - interval
     - unsigned, 2^-12 s, from the long-range to the short-range measurement
   * - others
     - reserved
     - ignored

`det_ready` is 0 while the core is in reset and for at least 8 `core_clk` cycles after `core_rst_n` rises. It
falls as soon as `core_rst_n` is asserted, before the next clock edge, so no beat is taken by logic in
reset. After a core reset the engine drops every beat until one with `det_first` = 1.

Merged stream
~~~~~~~~~~~~~

Each merged list is one or more beats. The first carries `mrg_first` and the last `mrg_last` (a list of one
beat carries both). Records fill slot 0 then slot 1, and a list whose record count is odd ends with slot 1
empty. A list with no records is one beat with both slots empty. The order of records within a list is free
and the consumer must not rely on it. `mrg_valid` falls as soon as `core_rst_n` is asserted. A list cut off by
a core reset gets no `mrg_last`, and the consumer drops any unfinished list when it sees `mrg_first`.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave has no wait states and never signals an error: `ahb_hreadyout` is always 1 and `ahb_hresp` always
0 (OKAY). An address phase is taken when `ahb_hsel`, `ahb_htrans[1]` and `ahb_hready` are 1. Only word
accesses (`ahb_hsize` = 2) write; a narrower write is ignored. Reads of any size return the whole word. Reads
of addresses not in the table return 0 and writes to them are ignored. `ahb_hburst` and `ahb_hprot` are not
used. A read in the data phase right after a write to the same register returns the new value.

Registers
~~~~~~~~~

All registers are in the `fabric_clk` domain, so every access is answered there, also while the core is in
reset. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - `ID`
     - RO
     - 31:16 0xDAF0, 15:8 version 1, 7:0 `HASH_WAYS`
   * - 0x004
     - `CELL`
     - RW
     - 3:0 range cell shift (6), 10:8 azimuth cell shift (5)
   * - 0x008
     - `WEIGHT`
     - RW
     - 3:0 range weight (2), 11:8 velocity weight (2), 19:16 azimuth weight (2)
   * - 0x00C
     - `GATE`
     - RW
     - 15:0 gate (64)
   * - 0x010
     - `COMMIT`
     - RW
     - 0 busy. Writing 1 to bit 0 starts a commit, unless busy is 1, when the write is ignored
   * - 0x014
     - `IRQ_STATUS`
     - RW1C
     - 0 frame done, 1 commit done, 2 input error (0)
   * - 0x018
     - `IRQ_ENABLE`
     - RW
     - 2:0 enables for the `IRQ_STATUS` bits (0)
   * - 0x020
     - `STS_FRAMES`
     - RO
     - 15:0 lists completed, wrapping; 31:16 input errors, saturating (0)
   * - 0x024
     - `STS_CYCLES`
     - RO
     - 15:0 cycles of the last frame, saturating (0)
   * - 0x028
     - `STS_OVERFLOW`
     - RO
     - 10:0 overflow records of the last frame (0)
   * - 0x02C
     - `STS_ASSOC`
     - RO
     - 10:0 fused records of the last frame, 31:16 rebid queries of the last frame, saturating (0)
   * - 0x030
     - `STS_GATED`
     - RO
     - 15:0 gated candidates of the last frame's first queries (tag 1), saturating (0)

`ahb_irq` is the OR of `IRQ_STATUS` bits whose enable is 1, registered.

Configuration commit. `CELL`, `WEIGHT` and `GATE` are shadows: writing them does not change the engine. A
write of 1 to `COMMIT` copies the three into a commit register, which is held until the transfer ends, and
raises a request to the core. The core copies the commit register into its own configuration when no list
is open (between frames), or at once if none is, and acknowledges. `COMMIT` busy reads 1 from the write until
the acknowledge has been seen and withdrawn, and then `IRQ_STATUS` bit 1 is set. A commit during a frame takes
effect before the next frame starts. After a commit written while no list is open, a list whose header is taken
before `COMMIT` busy falls may use either configuration, and every later list uses the new one. The core clamps the range cell shift to 1 to 9 and the azimuth cell shift
to 1 to 6 when it takes them.

Status. At the end of every merged list the core records the list's figures, and sends a snapshot to the fabric
side by the same request and acknowledge. The `STS_` registers change only when a snapshot arrives, and
`IRQ_STATUS` bit 0 is set then. Bit 2 is set too when the snapshot's input error count differs from that of the
core's previous snapshot, which is 0 after a core reset. A list that ends while a snapshot is in transfer is
reported by the next snapshot, so `STS_FRAMES` counts every list, while the other figures are those of the latest
list at the time of the transfer.

Where requests meet on one register. An AHB write of 1 to an `IRQ_STATUS` bit in the cycle in which the
hardware sets it leaves the bit set. The `STS_` registers are read-only, so an AHB write never meets a status
update. A `COMMIT` write while busy is ignored.

Lane partition `daf_lane`
-------------------------

All ports are on `core_clk`. The lane has no backpressure: every input is taken in the cycle it is valid, and
every output is valid for one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `core_clk`
     - in
     - 1
     - clock
   * - `core_rst_n`
     - in
     - 1
     - reset, active low, synchronous, the top's registered copy
   * - `scan_en`, `scan_mode`, `scan_in`, `scan_out`
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - `cfg_lane`
     - in
     - 2
     - the lane's index: bit 1 is the range cell parity, bit 0 the azimuth cell parity. Static
   * - `cfg_range_shift`, `cfg_azimuth_shift`
     - in
     - 4, 3
     - cell shifts, already clamped. Static during a frame
   * - `cfg_weight_range`, `cfg_weight_velocity`, `cfg_weight_azimuth`
     - in
     - 4, 4, 4
     - distance weights. Static during a frame
   * - `cfg_gate`
     - in
     - 16
     - gate. Static during a frame
   * - `ctl_clear`
     - in
     - 1
     - one-cycle pulse: every bucket becomes empty
   * - `ins_valid`, `ins_id`, `ins_record`
     - in
     - 1, 10, 64
     - insert of a long-range record with its long id, at most one a cycle
   * - `ins_overflow_valid`, `ins_overflow_record`
     - out
     - 1, 64
     - a record that found its bucket full, returned unchanged `LANE_INSERT_LATENCY` (4) cycles after its
       insert
   * - `qry_valid`, `qry_tag`, `qry_sid`, `qry_record`
     - in
     - 1, 2, 10, 64
     - a query (tag 1), a rebid query (tag 2) with the short id and record, or a scan request (tag 3) with
       the bucket index in `qry_record[7:0]`
   * - `cand_valid`, `cand_tag`, `cand_sid`
     - out
     - 1, 2, 10
     - a result, `LANE_QUERY_LATENCY` (5) cycles after its request, with the request's tag and short id
   * - `cand_hit`
     - out
     - W
     - per way: for a query, the slot holds a record inside the gate; for a scan, the slot holds a record
   * - `cand_lid`
     - out
     - 10 W
     - per way, the slot's long id (way w in bits 10w+9:10w)
   * - `cand_data`
     - out
     - 64 W
     - per way: for a query, the cost in bits 15:0 and zeros above; for a scan, the record (way w in
       bits 64w+63:64w)

An insert and a query are never given in one cycle; the top keeps them in separate phases of the frame. A
query or scan request reaches the lane no earlier than 3 cycles after the last insert, so that it sees that
insert's SRAM write and never meets it at the SRAM port; an assertion in the lane checks it.
Inserts into one bucket are stored in the order given. Two inserts to one lane in one cycle cannot be given,
since the port takes one. A `ctl_clear` in the same cycle as an insert is not given.

Fields of `cand_hit`, `cand_lid` and `cand_data` whose hit bit is 0 are don't-care. When `cand_valid` is 0
all `cand_` outputs are don't-care.

Association partition `daf_assoc`
---------------------------------

All ports are on `core_clk`.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `core_clk`, `core_rst_n`
     - in
     - 1, 1
     - clock and the top's registered reset copy
   * - `scan_en`, `scan_mode`, `scan_in`, `scan_out`
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - `candN_valid`, `candN_tag`, `candN_sid`, `candN_hit`, `candN_lid`, `candN_data`
     - in
     - as the lane's `cand_` outputs
     - the bus of lane N, N = 0 to 3. The four arrive in the same cycle for one request
   * - `ctl_clear`
     - in
     - 1
     - one-cycle pulse at the start of a long-range sub-frame: the price table is cleared and the
       reservations are returned
   * - `ctl_ready`
     - out
     - 1
     - 1 when the price table is clear and queries may be issued
   * - `rbd_credit`
     - out
     - 1
     - one-cycle pulse: a reservation is returned. Two returned in one cycle leave on consecutive cycles
   * - `rbd_valid`, `rbd_sid`, `rbd_ready`
     - out, out, in
     - 1, 10, 1
     - the head of the rebid queue; the top issues it as a tag 2 query
   * - `ctl_scan_credit`
     - out
     - 1
     - one-cycle pulse: every record of one scan result has been dispatched, each long-only record taken on
       `lng_` and each owned one's staging read taken on `stg_read_`
   * - `stg_read_valid`, `stg_read_sid`, `stg_read_ready`
     - out, out, in
     - 1, 10, 1
     - a staging read of a short-range record
   * - `stg_data_valid`, `stg_data_record`
     - in
     - 1, 64
     - staging read data, in request order, with no backpressure
   * - `stg_fused_valid`, `stg_fused_sid`, `stg_fused_record`, `stg_fused_ready`
     - out, out, out, in
     - 1, 10, 64, 1
     - a fused record, and the short id whose flag the top sets
   * - `lng_valid`, `lng_record`, `lng_ready`
     - out, out, in
     - 1, 64, 1
     - a long-only record found by the scan
   * - `sts_fused_count`, `sts_rebid_count`, `sts_gated_count`
     - out
     - 11, 16, 16
     - since the last `ctl_clear`: fused records, rebid queries (tag 2) and gated candidates of first queries
       (tag 1), the last two saturating

Reservations and credit. There are `REBID_SLOTS` (32) reservations. After `ctl_clear` the top holds all of
them. The top spends one on each new query (tag 1), and a rebid query (tag 2) uses the one of its queue entry.
Each bid outcome keeps or returns the reservation as follows, so the rebid queue can never overflow and a
rebid can always be issued:

.. list-table::
   :header-rows: 1

   * - outcome of a query's bid
     - rebid queue
     - reservation
   * - no candidate left
     - nothing
     - returned (`rbd_credit`)
   * - won a free object
     - nothing
     - returned
   * - won and displaced an owner
     - the displaced short bids again from a retry context when its winner entry is kept and a context is
       free, or is queued
     - passes to the displaced short
   * - lost, with a next candidate
     - the bidder bids again from a retry context in the association, or is queued when none is free
     - stays with the bidder
   * - lost, with no next candidate
     - the bidder is queued when the selection saw a candidate beyond its bid, or ends unmatched
     - stays with the bidder, or is returned when it ends

Queued shorts pass the association's outcome stack on their way to the queue and keep their reservation
there. The auction has settled when every short of the list has been issued, the top holds all reservations,
and `rbd_valid` is 0.

Scan credit. The top may have at most `SCAN_CREDITS` (4) scan requests whose result has not been answered
by `ctl_scan_credit`. The credit returns once the result's staging reads are taken, not after its merges, so
the merge latency stays out of the credit loop. The scan is complete when all credits are back after the last
request and the top has taken as many `stg_fused_` records as it has granted `stg_read_` requests. Only then
does the drain start, so no short leaves as short-only before its fused flag is set.

Where requests meet on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two bids on one price entry, in the same or consecutive cycles
     - both go through the entry's bank pipeline, one a cycle. A later bid sees every earlier bid's write,
       through the bypass of the writes in flight, so the result is as if each completed before the next
   * - a first bid and a retry on one bank in one cycle
     - the first bid goes; the retry waits for a cycle in which its bank is free
   * - several retry contexts ready in one cycle, or two losers for the last free context
     - one retry bids a cycle, the oldest context first; a loser that finds no context is queued for a rebid.
       The matching does not depend on either order
   * - two outcomes in one cycle that return reservations or need queue entries
     - both are taken: the retry's outcome goes to the outcome stack and the first bid's straight to the
       queue, the queue takes two entries a cycle, and returned reservations leave one a cycle
   * - a push onto a full outcome stack
     - an entry goes to the queue in the same cycle, below the newest run if one lies below it, or else the top
   * - two records of one beat for one lane
     - inserted in two cycles, the first record first, so a bucket fills in long id order
   * - two inserts into one bucket
     - stored in arrival order; the record that finds the bucket full is returned as overflow
   * - a rebid and a new query at the dispatcher
     - either may go first; the matching does not depend on the order
   * - a staging write (short ingest) and a staging read (rebid) in one bank and cycle
     - the top serves one and delays the other; staging is written only during short ingest, once a word
   * - AHB write and core status update on one register
     - cannot happen: status registers are read-only; an `IRQ_STATUS` set wins over a clear in one cycle
   * - a configuration commit during a frame
     - applied after the frame's `mrg_last` beat, before the next header is taken
   * - overflow records
     - emitted as long-only records of the list being built, with the next `mrg_last`
   * - records within a merged list
     - order is free
