Nunki-CLV interface
===================

This document gives what is seen at the ports and registers of ``nunki_clv``.
The computation and the data formats are in the specification (doc/plan.rst).
Levels ``nunki_clv`` and ``nunki_clv_m4`` behave alike at the ports apart
from ``NUM_MULT``. Level ``nunki_clv_m4_eco`` differs from ``nunki_clv_m4``
only in ERROR.FRAME (section FRAME at level nunki_clv_m4_eco).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 18 ``core_clk`` and 9 ``fabric_clk`` cycles
   * - ``fabric_clk``
     - in
     - 1
     - 
     - fabric clock, 450 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, at least 18 ``core_clk`` and 9 ``fabric_clk`` cycles
   * - ``link_tdata``
     - in
     - 128
     - core
     - link stream data, two words a beat, lower word first
   * - ``link_tvalid``
     - in
     - 1
     - core
     - link beat valid
   * - ``link_tlast``
     - in
     - 1
     - core
     - last beat of a site (beat 251)
   * - ``link_tuser``
     - in
     - 1
     - core
     - first beat of a job (beat 0 of site 0)
   * - ``link_tready``
     - out
     - 1
     - core
     - loader accepts the beat
   * - ``inv_tdata``
     - out
     - 128
     - core
     - inverse stream data, two words a beat, lower word first
   * - ``inv_tvalid``
     - out
     - 1
     - core
     - inverse beat valid
   * - ``inv_tlast``
     - out
     - 1
     - core
     - last beat of a site (beat 20)
   * - ``inv_tready``
     - in
     - 1
     - core
     - sink accepts the beat
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - size, 32-bit only (2)
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - previous transfer done
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs

Link stream
-----------

The link stream follows AXI4-Stream. A beat is transferred at a rising edge of
``core_clk`` where ``link_tvalid`` and ``link_tready`` are both high. The block
drives ``link_tready`` from a register. It is low while no job runs, while the
core is in reset and for the first edges after reset (specification, section
Clocks, resets and crossings), and after the job's last site has been loaded.

After an accepted start the loader accepts and discards beats until a beat
with ``link_tuser`` set, which is taken as beat 0 of site 0. Each site is 252
beats. ``link_tlast`` must be set on beat 251 of each site and only there.
A mismatch, or ``link_tuser`` on a later beat, sets ERROR.FRAME; the beat is
stored by its count, so the job still ends after its last site.

A core reset abandons the job, but the source is not reset with it, and
AXI4-Stream keeps an offered beat offered until it is taken. The loader
therefore marks the beat offered at the fourth ``core_clk`` rising edge after
``core_rst_n`` rises (the fifth if the synchronizer's first stage resolves
late) as held from the abandoned job. The next job's search takes that beat
and discards it whatever its ``link_tuser``. A beat that the source first
offers after the fifth rising edge is taken as new, so the new job's beat 0
may be offered from that edge on. Later beats of the abandoned job are
discarded by the search as well, provided that none of them carries
``link_tuser``.

Inverse stream
--------------

AXI4-Stream master. ``inv_tvalid`` and ``inv_tdata`` stay stable while
``inv_tready`` is low. Each site gives 21 beats with ``inv_tlast`` on the
last, in site order. A core reset drops ``inv_tvalid`` at the first
``core_clk`` edge after the synchronized reset rises.

AHB-Lite
--------

The register block is an AHB-Lite slave on ``fabric_clk``. Transfers are
32-bit (``ahb_hsize`` = 2) and word aligned. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. OKAY transfers
have no wait states: read data is returned in the data phase.

The ERROR response takes two cycles (``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high) and is given for:

- any transfer while the fabric logic is in reset, which includes the
  release after ``fabric_rst_n`` rises: a transfer whose address phase is
  sampled at one of the first six rising edges of ``fabric_clk`` after the
  rise gets ERROR, and one sampled at the seventh or later gets OKAY (one
  edge later if the synchronizer's first stage resolves late);
- a write of START while the core, or the core half of the start crossing, is
  in reset, or before the first status copy after either reset has arrived,
  which is at most 12 ``fabric_clk`` cycles plus 4 ``core_clk`` cycles after
  the reset's release;
- a size other than 32 bits, or an address not in the table below.

The ERROR logic is not held by the synchronized fabric reset, so it answers
during that reset. A transfer that gets ERROR changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONFIG
     - RO
     - 
     - bits 7:0 ``NUM_MULT``, bits 15:8 link-read cycles planned (4), bits 23:16 pivot-loop cycles planned (14), bits 31:24 0x4E
   * - 0x004
     - START
     - WO
     - 
     - a write with bit 0 set starts a job
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 core in reset, bit 3 start pending
   * - 0x00C
     - ERROR
     - R, W1C
     - 0
     - bit 0 FRAME (the running or last job saw a framing error; at ``nunki_clv`` and ``nunki_clv_m4`` read only, cleared by the next accepted start; at ``nunki_clv_m4_eco`` W1C, also cleared by an accepted start), bit 1 CONFIG (zero extent at start, W1C), bit 2 BUSY (start refused while busy or pending, W1C)
   * - 0x010
     - COEFF
     - RW
     - 0
     - clover coefficient c, FP32
   * - 0x014
     - DIAG
     - RW
     - 0
     - diagonal term dg, FP32
   * - 0x018
     - EXTENTS
     - RW
     - 0
     - bits 7:0 X, 15:8 Y, 23:16 Z, 31:24 T
   * - 0x01C
     - SITES_DONE
     - RO
     - 0
     - sites sent on the inverse stream since the last start
   * - 0x020
     - LINK_READ0
     - RO
     - 0
     - bits 7:0 worst link-read latency of bank 0 since the last start, in cycles
   * - 0x024
     - LINK_READ1
     - RO
     - 0
     - bits 7:0 worst link-read latency of bank 1
   * - 0x028 to 0x03C
     - PIVOT0 to PIVOT5
     - RO
     - 0
     - bits 7:0 worst pivot-loop latency of rows 0 to 5, in cycles

A read of START returns 0, and bits that the table does not name read 0.

Busy, done, core in reset, SITES_DONE and the monitors come from the status
crossing and are at most 14 ``fabric_clk`` cycles plus 10 ``core_clk`` cycles
old, and so is FRAME at ``nunki_clv`` and ``nunki_clv_m4``. START pending is set from the accepted write until a status
copy taken after the core's acknowledge has arrived, so it gives way directly
to busy or done.

FRAME at level nunki_clv_m4_eco
-------------------------------

At level ``nunki_clv_m4_eco`` FRAME is a flag in the fabric domain, so that
software can clear ERROR by reading it, writing the value back and reading
until it reads zero. The flag is set at the fabric edge after the qualified
frame bit rises. The qualified bit is the status copy's frame bit while START
pending is low, and 0 while START pending is high.

The qualification is needed because the copy carries the last job's frame bit
into the next job. START pending falls when the second status copy that loads
after the core's acknowledge has reached the fabric arrives. That copy was
captured after the core started the job, so its frame bit and SITES_DONE are
the new job's. The copy before it may already show busy together with the last
job's frame bit and SITES_DONE.

FRAME is cleared by a write to ERROR with bit 0 set and by an accepted start.
When a set and a clear fall in the same cycle, FRAME is set. A job reports
its framing error once, apart from the report after a fabric reset below:
after a write of 1, FRAME stays clear while the copy's frame bit stays high,
and is set again only by the next rise.

A core reset alone leaves FRAME as it is. The copy's frame bit clears with
the core reset, which sets nothing. A fabric reset clears FRAME, and the first
status copy after the reset sets it again, one fabric cycle after STATUS first
shows that copy, if the last job saw a framing error. After a fabric reset
FRAME therefore reads as the read-only bit of ``nunki_clv_m4`` does, one
cycle later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while busy or pending
     - refused, ERROR.BUSY set, response OKAY
   * - START with an extent of zero
     - refused, ERROR.CONFIG set, response OKAY
   * - START with an extent of zero while busy or pending
     - refused, ERROR.BUSY and ERROR.CONFIG set, response OKAY
   * - write to COEFF, DIAG or EXTENTS while a job runs
     - the register changes; the running job keeps its copy from its start
   * - write of 1 to an ERROR bit in the cycle that sets it
     - the bit stays set (setting wins)
   * - a write of 1 to FRAME at ``nunki_clv`` or ``nunki_clv_m4``
     - no effect; FRAME clears at the next accepted start
   * - FRAME set and cleared in one cycle at ``nunki_clv_m4_eco``
     - FRAME is set (setting wins over a write of 1 and over an accepted start)
   * - a write of 1 to FRAME while a job runs at ``nunki_clv_m4_eco``
     - FRAME clears and stays clear while the copy's frame bit stays high, so a
       framing error that the job saw before the write is not reported again
   * - a core reset alone at ``nunki_clv_m4_eco``
     - FRAME keeps its value through the reset and after it
   * - a fabric reset alone at ``nunki_clv_m4_eco``
     - FRAME clears; the first status copy after the reset sets it again one
       cycle after it loads if the last job saw a framing error
   * - START accepted while FRAME is set at ``nunki_clv_m4_eco``
     - FRAME clears at the end of the START's data phase, so a read right
       behind the START reads 0; the new job's framing error sets it once START
       pending has fallen
   * - START and ``core_rst_n`` in one cycle
     - ERROR response if the fabric already sees the core in reset; otherwise the start may be lost with the reset, and STATUS shows neither busy nor done
   * - engine read and loader write to one link bank in a cycle
     - the read goes first, the beat is written in a later cycle
   * - writer and reader of a 128x64 buffer in a cycle
     - the write goes first; the read is granted in a later cycle
   * - factor unit and engine on the multiplier array in a cycle
     - the factor unit goes first; the engine issues in a later cycle
