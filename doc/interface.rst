============================
swc_core ports and registers
============================

This document gives everything that is visible at the pins of swc_core and in its configuration
registers. How the core works inside, its budgets and its rates are in the design specification.

Every functional signal is synchronous to the rising edge of ``core_clk``. A signal is active
high unless its name ends in ``_n``. Port N is 0 to 5. Ports 0 and 3 are the host ports and
ports 1, 2, 4 and 5 the drive ports.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - pin
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - functional clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - reset, asserted asynchronously, released through a synchronizer
   * - ``test_clk``
     - in
     - 1
     - test clock, 400 MHz in shift and 100 MHz in capture, asynchronous to core_clk
   * - ``test_mode``
     - in
     - 1
     - selects test_clk and enables the test modes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - chain inputs, chain k of group g on bit 4g+k
   * - ``scan_out``
     - out
     - 16
     - chain outputs, numbered as scan_in (tied low in the RTL, connected by stitching)
   * - ``pN_rx_valid``
     - in
     - 1
     - rx beat valid
   * - ``pN_rx_ready``
     - out
     - 1
     - the core takes the rx beat at this edge if valid is high
   * - ``pN_rx_sop``, ``pN_rx_eop``
     - in
     - 1
     - first and last beat of a TLP
   * - ``pN_rx_data``
     - in
     - 128
     - rx beat
   * - ``pN_tx_valid``
     - out
     - 1
     - tx beat valid
   * - ``pN_tx_ready``
     - in
     - 1
     - the link layer takes the tx beat at this edge if valid is high
   * - ``pN_tx_sop``, ``pN_tx_eop``
     - out
     - 1
     - first and last beat of a TLP
   * - ``pN_tx_data``
     - out
     - 128
     - tx beat
   * - ``pN_cr_valid``
     - in
     - 1
     - credit return from the link partner, for this port's egress
   * - ``pN_cr_class``
     - in
     - 2
     - class of the returned credits (0 posted, 1 non-posted, 2 completion, 3 ignored)
   * - ``pN_cr_hdr``
     - in
     - 4
     - header credits returned
   * - ``pN_cr_data``
     - in
     - 8
     - data credits returned (one credit is 4 DW)
   * - ``pN_rel_valid``
     - out
     - 1
     - credit release for this port's ingress
   * - ``pN_rel_class``
     - out
     - 2
     - class of the released credits
   * - ``pN_rel_hdr``
     - out
     - 4
     - header credits released
   * - ``pN_rel_data``
     - out
     - 8
     - data credits released
   * - ``pt_w_in``
     - in
     - 256
     - pass-through from the west (upstream PCS)
   * - ``pt_e_out``
     - out
     - 256
     - pass-through to the east (non-transparent bridge)
   * - ``pt_e_in``
     - in
     - 256
     - pass-through from the east
   * - ``pt_w_out``
     - out
     - 256
     - pass-through to the west

TLP streams
===========

Beats and handshake
-------------------

A TLP is a header beat followed by its payload beats. A beat is 128 bits, four DWs, with DW n in
``data[32n+31:32n]``. Inside a DW the bits are numbered as the PCI Express Base Specification draws
them, so byte 0 of the DW is in bits [31:24]. The header always fills beat 0, and a 3DW header
leaves DW3 zero. The payload starts in beat 1. A TLP with data (fmt[1] = 1) has
1 + ceil(length/4) beats, any other TLP has one beat. sop marks beat 0 and eop the last beat.
The DWs of the last beat after the payload are forwarded as received.

* A beat transfers at a rising edge of core_clk at which both valid and ready are high.
* valid may drop between the beats of a TLP, on rx and on tx.
* ``pN_rx_ready`` is a register output and does not depend on ``pN_rx_valid``. It is low while the
  ingress cannot take a beat (cell FIFO full, including beats in flight), while a host port waits
  for the completion of a configuration request, and during reset.
* The core holds ``pN_tx_valid``, sop, eop and data unchanged while tx_valid is high and
  ``pN_tx_ready`` is low. tx_valid can drop inside a TLP when its next cell is not yet stored or
  its read in the buffer is delayed, within the idle bound of the design specification.
* Back-to-back TLPs of any size leave no idle cycle on tx when their cells are stored and the
  credits allow.

The link partner must not send a payload of more than 128 DW (512 bytes), and the number of beats
must match the length field. The core checks neither, and its behaviour on such a TLP is
undefined. It neither checks nor generates ECRC (TD), LCRC or sequence numbers.

Header fields used
------------------

The core reads these fields and forwards every TLP bit unchanged, except that a Type 1
configuration request converted to Type 0 has bit 24 of DW0 cleared. The streams carry no TLP
digest, whatever TD says, and TD is forwarded as received.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - DW
     - bits
     - field and use
   * - 0
     - [31:29]
     - fmt: [1] payload present, [0] 4DW header (64-bit address)
   * - 0
     - [28:24]
     - type: class, routing and configuration decode
   * - 0
     - [22:20], [23], [19]
     - TC, T9, T8: copied into generated completions
   * - 0
     - [18]
     - attr[2] (IDO): copied into generated completions, not used for ordering
   * - 0
     - [13], [12]
     - attr[1] (RO) for ordering, attr[0] (NS): both copied into generated completions
   * - 0
     - [9:0]
     - length in DW (0 means 1024): data credits, cells and the byte count of an Unsupported
       Request
   * - 1
     - [31:16], [15:8]
     - requests: requester ID and tag, copied into generated completions
   * - 1
     - [7:4], [3:0]
     - memory reads: last and first DW byte enables, for the byte count and lower address of an
       Unsupported Request
   * - 2
     - [31:2]
     - memory requests with a 3DW header: address [31:2]
   * - 2, 3
     - DW2, DW3[31:2]
     - memory requests with a 4DW header: address [63:32] and [31:2]
   * - 2
     - [31:24], [23:19], [18:16], [11:8], [7:2]
     - configuration requests: bus, device, function, extended register, register
   * - 2
     - [31:16]
     - ID-routed messages (type 10010): target ID
   * - 2
     - [31:24]
     - completions (type 0101x): requester bus, used for routing

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - class (code)
     - TLP types
   * - posted (0)
     - MWr (fmt x1x, type 00000) and every message (type 10rrr)
   * - non-posted (1)
     - MRd and MRdLk (fmt x0x, type 0000x), IORd, IOWr, CfgRd0/1, CfgWr0/1, AtomicOps (type 01100,
       01101, 01110), and any other type not listed here
   * - completion (2)
     - Cpl, CplD, CplLk, CplDLk (type 0101x)

Every TC is carried in one virtual channel. Data credits of a TLP are ceil(length/4) when
fmt[1] = 1, else 0, and every TLP takes one header credit.

Credits
=======

Credits returned by the link partner (cr)
-----------------------------------------

Each egress keeps a header and a data credit counter per class. All six are zero after reset,
and the link partner's initial credits arrive on cr like any other return. A beat with
``pN_cr_valid`` high adds ``pN_cr_hdr`` header credits and ``pN_cr_data`` data credits to class
``pN_cr_class`` of egress N. A pick takes one header credit and ceil(length/4) data credits. A
TLP is sent only when its class has at least one header credit and enough data credits for its
whole payload.

* The counters are 8 bits for header and 12 bits for data credits and wrap. The link layer must
  keep the credits outstanding in each class within 255 header and 4,095 data credits. The PCIe
  maxima (127 and 2,047) fit. Infinite credits are not supported, and a link layer whose partner
  advertises infinite credits must return credits as TLPs leave.
* A cr beat sampled at edge n counts toward a pick at edge n+1, and beat 0 of the TLP it enables
  is on tx after edge n+2 (two cycles).
* cr beats sampled while the egress is in reset are ignored.

Credits released to the link layer (rel)
----------------------------------------

The core releases the credits of TLPs received on port N on ``pN_rel_*``. The link layer adds
them to the limits it advertises to its partner. Per class the ingress accumulates:

* one header credit and ceil(length/4) data credits of the TLP's class when a forwarded TLP's
  last cell has been read out of the buffer by its egress
* the same amounts when a dropped TLP's last beat is discarded
* for a configuration request or a request answered with Unsupported Request, one non-posted
  header credit and one non-posted data credit if the request carried data, when its completion
  has been read out of the buffer, and any further data credits of the request at its last beat

A release beat carries one class, chosen round robin among classes with anything accumulated,
with min(accumulated, 15) header credits and min(accumulated, 255) data credits. Either amount
may be zero. At most one beat leaves per cycle, and ``pN_rel_valid`` is low when nothing is
accumulated. Credits accumulated when a reset lands are lost.

Credits are on rel at the latest 8 cycles after the last beat of the forwarded TLP, or of the
completion that replaced a request, has been on tx, and 16 cycles after the last rx beat of a
dropped TLP (and, for the data credits beyond one of a replaced request, of that request).

The link layer must advertise, per class, no more credits than the core can hold. For the
non-posted and completion classes of port N, a pool of P cells covers h header and d data credits
when h + floor(d/2) <= P. When no TLP of the class carries more than 4 DW of data (every
non-posted request except AtomicOps), h <= P is enough. Posted credits are not limited by the
core, because posted TLPs may wait at rx.

Generated completions
=====================

The core answers configuration requests for its bridges, and answers with Unsupported Request
the non-posted requests that it cannot route. The completion leaves on the port that received the
request.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - field
     - Unsupported Request
     - configuration read
     - configuration write
   * - fmt, type
     - 000, 01010 (Cpl), or 01011 (CplLk) for an MRdLk
     - 010, 01010 (CplD)
     - 000, 01010 (Cpl)
   * - length
     - 0
     - 1
     - 0
   * - TC, T9, T8, attr
     - copied from the request
     - copied from the request
     - copied from the request
   * - TH, TD, EP, AT
     - 0
     - 0
     - 0
   * - completer ID
     - answering bridge
     - target bridge
     - bus and device of the write, function 0
   * - status
     - 001
     - 000
     - 000
   * - BCM, byte count
     - 0, by request (below)
     - 0, 4
     - 0, 4
   * - requester ID, tag
     - copied from the request
     - copied from the request
     - copied from the request
   * - lower address
     - by request (below)
     - 0
     - 0
   * - beats
     - 1
     - 2, register value in DW0 of beat 1
     - 1

Unused DWs of a generated completion are zero. An Unsupported Request carries the byte count and
lower address that the request would have had with a Successful Completion (PCI Express Base
Specification, 2.2.9 and 2.3.1.1):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - request
     - byte count
     - lower address
   * - MRd, MRdLk
     - from the first enabled byte to the last, 0 for 4,096
     - address [6:2] and the first enabled byte
   * - FetchAdd, Swap
     - 4 x length (operand size)
     - 0
   * - CAS
     - 2 x length (operand size)
     - 0
   * - any other request
     - 4
     - 0

For example, an MRd of length 563 at 0x71C8468C with first BE 1000 and last BE 1100 is answered
with byte count 2,249 and lower address 0x0F.

Completer ID
------------

Each bridge captures the bus and device numbers (DW2 [31:19]) of every configuration write that
it completes, and holds zero after reset. A host reaches a drive bridge with Type 1 requests to
its internal bus, which are Type 0 requests on that bus, so the drive bridge captures the internal
bus and its port number. Every completion that a bridge generates carries {captured bus, captured
device, function 0}. A configuration write is answered with the bus and device numbers that it
carries, which are also the numbers that it captures.

An Unsupported Request for a Type 1 request is answered by the drive bridge that the request
reaches (see Routing). That is the drive of the virtual switch whose port number is the device on
the internal bus, or the drive whose secondary bus is the target bus. Every other Unsupported
Request is answered by the bridge of the port that received the request.

Routing
=======

Each lookup is limited to the virtual switch of the ingress port. The virtual switch of host h is
h and the drives whose ownership bit names h. When several drives match, the lowest port number
wins. A memory window contains address a when base <= a[31:20] <= limit and a[63:32] is zero. A
prefetchable window contains it when base <= a[63:20] <= limit. A bus range contains bus b when
secondary <= b <= subordinate. A window with base above limit is empty.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - TLP
     - received on host port h
     - received on drive port d
   * - memory request (type 0000x, AtomicOp) or address-routed message (r = 001)
     - drive whose window contains the address, else unmatched
     - another drive whose window contains the address, else host h
   * - completion, or ID-routed message (r = 010)
     - drive whose bus range contains the bus, else unmatched
     - another drive whose bus range contains the bus, else host h
   * - Type 0 configuration request
     - bridge h if function 0, else Unsupported Request
     - Unsupported Request
   * - Type 1 configuration request, bus = secondary of bridge h
     - drive bridge with device = its port number, if in the virtual switch and function 0, else
       Unsupported Request
     - Unsupported Request
   * - other Type 1 configuration request
     - drive whose bus range contains the bus. When the bus equals its secondary bus, device 0 is
       converted to Type 0 and any other device gets an Unsupported Request from that drive's
       bridge. A bus in no range gets an Unsupported Request.
     - Unsupported Request
   * - any other TLP (I/O, other messages)
     - unmatched
     - host h

An unmatched non-posted request gets an Unsupported Request completion. An unmatched posted TLP
or completion is dropped, its credits are released and the drop counter of the port is
incremented.

Pass-through
============

``pt_w_in`` reaches ``pt_e_out``, and ``pt_e_in`` reaches ``pt_w_out``, through two register
stages, bit for bit. A value sampled at edge k appears on the output after edge k+1. There is no handshake. The pass-through has no reset, so it keeps
forwarding while the rest of the core is in reset. Its registers are scan registers, so in the
test modes the outputs carry scan data.

Test pins and modes
===================

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - mode
     - test_mode
     - scan_en
     - behaviour
   * - func
     - 0
     - 0
     - core_clk drives every register
   * - shift
     - 1
     - 1
     - test_clk at 2.5 ns, each group shifts on one edge in four: group 0 on the first edge after
       scan_en rises, group g on edges 4k+g+1, once a clock edge with scan_en low has cleared the
       phase counter
   * - capture
     - 1
     - 0
     - test_clk at 10 ns, every register takes the same edge

* scan_en changes only while test_clk is stopped, at least 10 ns before the next test_clk edge.
* test_mode changes only while both clocks are stopped.
* In the test modes every SRAM is deselected, core_rst_n has no effect, and the bank and link
  memory outputs hold unknown data.
* scan_in and scan_out are timed against the group clock of their chain, 4 ns of its 10 ns
  period.

Reset
=====

Edge A1 is the first core_clk edge after core_rst_n falls, and edge R1 the first edge at which
it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - during and after reset
   * - ``pN_rx_ready``
     - low from A1 until R3, high after R3 if the ingress has room. The first rx beat can transfer
       at R4.
   * - ``pN_tx_valid``, ``pN_rel_valid``
     - low from A2 until at least R4. A TLP on tx when reset lands is cut without eop.
   * - ``pN_cr_*``
     - beats sampled from A1 up to R3 are lost. Beats from R4 on are counted, starting from zero
       counters.
   * - ``pt_*``
     - not affected
   * - registers
     - reset values from A2. The first configuration request can arrive at R4.

A rx beat taken at A1 is lost with the rest of the core's contents. The link layer must discard
(nullify) a TLP cut on tx, and must return its partner's initial credits only once it has seen
``pN_rx_ready`` high after reset.

Registers
=========

Each port has one PCI-to-PCI bridge, function 0, with a Type 1 header ("PCI Express Base
Specification", Section 7.5.1.3, Type 1 Configuration Space Header). A host reaches its upstream
bridge with Type 0 requests, and the drive bridges of its virtual switch with Type 1 requests to
its internal bus (the secondary bus of its upstream bridge), device = drive port number. Offsets
are byte addresses {extended register, register, 00}. Reads return the whole DW. Writes honour the
first DW byte enables, byte i of the register being enabled by bit i. Configuration data follows
the stream's byte order, so register bits [7:0] (byte 0) travel in payload bits [31:24] and
register bits [31:24] in payload bits [7:0]. Every location not listed reads zero and ignores
writes.

Bridge header (every bridge)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 12 36

   * - offset
     - bits
     - field
     - access
     - reset and notes
   * - 0x00
     - [15:0]
     - vendor ID
     - RO
     - parameter, 0x0000
   * - 0x00
     - [31:16]
     - device ID
     - RO
     - parameter, 0x0000
   * - 0x04
     - [1]
     - memory space enable
     - RW
     - 0, stored and read back, does not gate traffic
   * - 0x04
     - [2]
     - bus master enable
     - RW
     - 0, stored and read back, does not gate traffic
   * - 0x08
     - [7:0]
     - revision ID
     - RO
     - 0x00
   * - 0x08
     - [31:8]
     - class code
     - RO
     - 0x060400 (PCI-to-PCI bridge)
   * - 0x0C
     - [23:16]
     - header type
     - RO
     - 0x01
   * - 0x18
     - [7:0]
     - primary bus number
     - RW
     - 0x00
   * - 0x18
     - [15:8]
     - secondary bus number
     - RW
     - 0x00
   * - 0x18
     - [23:16]
     - subordinate bus number
     - RW
     - 0x00
   * - 0x20
     - [15:4]
     - memory base, address [31:20]
     - RW
     - 0xFFF, so the window is empty after reset
   * - 0x20
     - [31:20]
     - memory limit, address [31:20]
     - RW
     - 0x000
   * - 0x24
     - [3:0]
     - prefetchable base, 64-bit
     - RO
     - 0x1
   * - 0x24
     - [15:4]
     - prefetchable base, address [31:20]
     - RW
     - 0xFFF
   * - 0x24
     - [19:16]
     - prefetchable limit, 64-bit
     - RO
     - 0x1
   * - 0x24
     - [31:20]
     - prefetchable limit, address [31:20]
     - RW
     - 0x000
   * - 0x28
     - [31:0]
     - prefetchable base, address [63:32]
     - RW
     - 0xFFFFFFFF
   * - 0x2C
     - [31:0]
     - prefetchable limit, address [63:32]
     - RW
     - 0x00000000

The secondary and subordinate bus numbers and the windows of the drive bridges route traffic. Of
an upstream bridge only the secondary bus number (internal bus) is used, and its windows are
stored but do not route. The primary bus numbers are stored and read back only. The bridges have
no capability list, no I/O window and no BARs, and none forwards ARI.

Switch registers (upstream bridges only)
----------------------------------------

The same registers appear in the extended space of both upstream bridges, so either host can
read and write them. They read zero in the drive bridges.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 10 38

   * - offset
     - bits
     - field
     - access
     - reset and notes
   * - 0x100
     - [3:0]
     - drive ownership, bit k for drive port 1, 2, 4, 5 (k = 0 to 3): 0 host 0, 1 host 3
     - RW
     - 0xC (drives 1 and 2 to host 0, drives 4 and 5 to host 3)
   * - 0x104
     - [2:0]
     - alpha: 0 = 1/4, 1 = 1/2, 2 = 1, 3 = 2, 4 = 4
     - RW
     - 2 (alpha = 1). A write of 5 to 7 leaves alpha unchanged.
   * - 0x108 + 4p
     - [7:0]
     - non-posted pool of port p, cells
     - RW
     - 6
   * - 0x108 + 4p
     - [15:8]
     - completion pool of port p, cells
     - RW
     - 24
   * - 0x120 + 4p
     - [15:0]
     - drop counter of port p: posted TLPs and completions dropped at its ingress
     - RO
     - 0, saturates at 0xFFFF, cleared only by reset

The non-posted and completion pools of all ports together may hold at most 64 x NUM_BANKS - 53
cells (459 with 8 banks), which leaves room for one posted TLP of 17 cells while the buffer holds
the 36 cells at its queue tails. A pool may be raised at any time and lowered only while the
port's link is down, because its link layer must never hold credits that the pool does not
cover.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two ingress ports start TLPs into one queue (same egress and class) in the same cycle
     - one is admitted in that cycle and the other one cycle later at the earliest. The order
       between them is free. Each TLP leaves whole, never interleaved with the other.
   * - TLPs from different ingress ports to one egress
     - order free, apart from the ordering rules between classes
   * - a read and a write to one bank in the same cycle
     - never issued. The read goes first, and the write takes the other bank of the pair, or is
       written in the next cycle into a bank that then serves no read. Nothing is lost, and
       rx_ready may drop when the FIFO fills.
   * - a read that takes a link entry and a link write to one link-memory row (the two banks of a
       pair, same row)
     - never issued. The read goes first, and the link write waits at least one cycle. A link
       write that has waited four cycles holds the pair's link reads off for one cycle.
   * - a TLP sent cut-through while its later cells are still arriving
     - its beats leave in order. tx may pause inside the TLP while a later cell, or the link entry
       that names it, is not yet written.
   * - a credit return in the cycle of a pick of the same class
     - both count. The counter becomes its value plus the return minus the pick. A return sampled
       at edge n is already counted by a pick at edge n+1.
   * - a credit release for one class from several events in one cycle
     - all are accumulated and released on later rel beats
   * - configuration requests from both hosts in the same cycle
     - both are answered, in a free order
   * - a configuration write to a window, bus number or ownership, or one that a bridge captures,
       while traffic uses them
     - a TLP whose header was decoded before the write keeps its route, and the completer ID of
       its Unsupported Request, and one decoded after uses the new values. TLPs that follow the
       write on the same host's rx are decoded after it, because rx stays closed until the
       write's completion is in the cell FIFO. A TLP on another port whose beat 0 transfers
       before the write's beat 0 uses the old value, and one whose beat 0 transfers after the
       write's completion has left on tx uses the new value. Between them the order is free.
   * - a write to alpha or a pool while traffic uses it
     - admissions from the next cycle use the new value. A pool lowered below its use stays
       counted until the use drains below it.
   * - core_rst_n asserted in mid-traffic
     - see Reset: every TLP inside the core is lost without a completion, tx may cut a TLP,
       credits restart from zero, and the pass-through is unaffected
