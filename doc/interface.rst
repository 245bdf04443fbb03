======================================
Blowhole-DUC interface specification
======================================

Blowhole-DUC receives compressed resource blocks from the eCPRI MAC, sends the expanded resource elements to the IFFT
engine, takes the time-domain samples back and streams the upconverted result to the DAC transport. It is set up
through a 32-bit register port with a four-phase handshake. This document gives everything seen at the pins.
Together with the specification, which holds the arithmetic and the behaviour at reset, it is enough for you to
verify the block.

Ports
=====

The table lists the 360 north pins first, from west to east, which is the order in which the neighbours face the
block. All other pins are on the south edge. Each input is driven by BUFx4_ASAP7_75t_R. The budgets count from the
mean arrival of the port clock at its registers. For an input, max and min are the external delay after the clock
edge. For an output, max is the time that the neighbour needs before the next edge, and hold is how long after the
edge the output must stay unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 11 11 8

   * - Port
     - Dir
     - Width
     - Clock
     - Max
     - Min or hold
     - Load
   * - ``fh_tdata``
     - in
     - 64
     - clk_fh
     - 1,280 ps
     - 30 ps
     - 5 fF
   * - ``fh_tkeep``
     - in
     - 8
     - clk_fh
     - 1,280 ps
     - 30 ps
     - 5 fF
   * - ``fh_tvalid``, ``fh_tlast``, ``fh_tuser``
     - in
     - 1 each
     - clk_fh
     - 1,280 ps
     - 30 ps
     - 5 fF
   * - ``fh_tready``
     - out
     - 1
     - clk_fh
     - 1,280 ps
     - 30 ps
     - 5 fF
   * - ``ifft_tx_data``
     - out
     - 128
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``ifft_tx_carrier``
     - out
     - 1
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``ifft_tx_prb``
     - out
     - 9
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``ifft_tx_group``
     - out
     - 2
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``ifft_tx_sos``, ``ifft_tx_valid``
     - out
     - 1 each
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``ifft_tx_ready``
     - in
     - 1
     - clk_core
     - 375 ps
     - 25 ps
     - 5 fF
   * - ``ifft_rx_c0_data``, ``ifft_rx_c1_data``
     - in
     - 32 each
     - clk_core
     - 375 ps
     - 25 ps
     - 5 fF
   * - ``ifft_rx_c0_exp``, ``ifft_rx_c1_exp``
     - in
     - 4 each
     - clk_core
     - 375 ps
     - 25 ps
     - 5 fF
   * - ``ifft_rx_sos``, ``ifft_rx_valid``
     - in
     - 1 each
     - clk_core
     - 375 ps
     - 25 ps
     - 5 fF
   * - ``ifft_rx_ready``
     - out
     - 1
     - clk_core
     - 425 ps
     - 20 ps
     - 5 fF
   * - ``dac_data``
     - out
     - 64
     - clk_smp
     - 1,000 ps
     - 20 ps
     - 5 fF
   * - ``dac_valid``
     - out
     - 1
     - clk_smp
     - 1,000 ps
     - 20 ps
     - 5 fF
   * - ``dac_ready``
     - in
     - 1
     - clk_smp
     - 1,000 ps
     - 20 ps
     - 5 fF
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1 each
     - clk_cfg
     - 5 ns
     - 0
     - 10 fF
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - 5 ns
     - 0
     - 10 fF
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - 5 ns
     - 0
     - 10 fF
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - 5 ns
     - 0
     - 10 fF
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - 5 ns
     - 0
     - 10 fF
   * - ``clk_core``, ``clk_fh``, ``clk_smp``, ``clk_cfg``
     - in
     - 1 each
     -
     -
     -
     - 10 fF
   * - ``rst_core_n``, ``rst_fh_n``, ``rst_smp_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous
     -
     -
     - 10 fF
   * - ``scan_clk``, ``test_mode``
     - in
     - 1 each
     -
     -
     -
     - 10 fF
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 5 ns (shift)
     - 0
     - 10 fF
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - 5 ns (shift)
     - 0
     - 10 fF
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - 5 ns (shift)
     - 0
     - 10 fF

In functional operation test_mode and scan_en must be 0, scan_in is ignored, and scan_out is then 0. The resets
are active low. While test_mode is 1, every reset pin must be held high, and it may change only while scan_clk is
stopped (the specification, Scan).

Fronthaul input
===============

The fronthaul port is AXI4-Stream, 8 bytes a beat. A beat is taken at a clk_fh edge that samples ``fh_tvalid`` and
``fh_tready`` high. Byte 0 (``fh_tdata[7:0]``) is first on the wire, and multi-byte header fields are big-endian.
``fh_tkeep`` is read only on the tlast beat, where the valid bytes are the ones counted from bit 0 upwards until the
first zero (for example, 0x0F gives four bytes, 0x0B gives two, and 0x00 none). A beat without tlast is always
taken as full.

Packet format
-------------

.. list-table:: Common header
   :header-rows: 1
   :widths: 12 48 40

   * - Byte
     - Field
     - Rule
   * - 0
     - eCPRI revision [7:4], reserved [3:1], C bit [0]
     - revision must be 1, the rest is ignored
   * - 1
     - eCPRI message type
     - must be 0x00 (IQ data)
   * - 2 to 3
     - eCPRI payload size
     - ignored (tlast delimits the packet)
   * - 4 to 5
     - ecpriPcid (eAxC ID)
     - must map to a carrier
   * - 6 to 7
     - ecpriSeqid
     - ignored
   * - 8
     - dataDirection [7], payloadVersion [6:4], filterIndex [3:0]
     - direction must be 1 (downlink), version must be 1, filterIndex is ignored
   * - 9
     - frameId
     - used for the start of symbol
   * - 10 to 11
     - subframeId [15:12], slotId [11:6], symbolId [5:0]
     - used for the start of symbol

One or more sections follow until tlast. Each starts with a 6-byte section header and holds numPrbu PRBs.

.. list-table:: Section
   :header-rows: 1
   :widths: 20 45 35

   * - Size (bytes)
     - Field
     - Rule
   * - 4
     - sectionId [31:20], rb [19], symInc [18], startPrbu [17:8], numPrbu [7:0]
     - rb must be 0, sectionId and symInc are ignored
   * - 1
     - udCompHdr, with udIqWidth [7:4] and udCompMeth [3:0]
     - method 1 (BFP) with width 8, 9 or 10, or method 3 (mu-law) with width 8
   * - 1
     - reserved
     - ignored
   * - per PRB
     - udCompParam (1 byte), then the payload
     - payload of 24 (BFP8, mu-law), 27 (BFP9) or 30 (BFP10) bytes

udCompParam[3:0] is the exponent (BFP) or the shift (mu-law). numPrbu = 0 means prb_count - startPrbu PRBs, or none
if startPrbu >= prb_count. PRB i of a section (i = 0 to n - 1) has the index startPrbu + i, computed with 11 bits.

Carrier map
-----------

With the mask from EAXC_MASK, a packet goes to carrier 0 if (pcid AND mask) = (eAxC of carrier 0 AND mask), and
otherwise to carrier 1 if (pcid AND mask) = (eAxC of carrier 1 AND mask). Carrier 0 takes precedence when both
match. The carrier of a packet is decided once, when its common header is complete.

Acceptance and drop rules
-------------------------

A PRB whose first byte (udCompParam) has been taken is counted once, in one of PRB_WRITTEN, PRB_DROPPED and
PRB_DISCARDED. PACKET_DROPPED counts a packet at most once.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Case
     - Outcome
     - Counted in
   * - PRB complete with index < prb_count
     - written as one entry
     - PRB_WRITTEN
   * - PRB complete with index >= prb_count
     - not written, its bytes are consumed so that parsing stays in step
     - PRB_DROPPED
   * - Revision, message type, direction or payload version wrong, or the eAxC maps to no carrier
     - the packet is discarded up to and including tlast
     - PACKET_DROPPED
   * - A section header with rb = 1 or an unsupported udCompHdr
     - the rest of the packet is discarded up to and including tlast, PRBs of earlier sections stay written
     - PACKET_DROPPED
   * - tuser = 1 on any beat
     - the bytes of the earlier beats are parsed as usual and the PRB that they leave incomplete is discarded,
       no byte of the beat is used, and the rest of the packet up to and including tlast is discarded
     - PRB_DISCARDED (if the earlier beats leave a PRB incomplete) and PACKET_DROPPED
   * - tlast inside a PRB
     - the partial PRB is discarded, the aligner is cleared and the next beat starts a packet
     - PRB_DISCARDED
   * - tlast inside a section header, or inside the common header
     - the packet ends, nothing is written
     - nothing
   * - tlast on the last byte of a PRB
     - the packet ends normally
     - nothing more
   * - Bytes after the last complete PRB that do not form a full section header
     - ignored
     - nothing
   * - Beats after rst_fh_n up to and including the first tlast
     - discarded, because the first beat can be in mid-packet
     - nothing

The common header is checked when its 12 bytes are complete, and each section header when its 6 bytes are complete.
A complete but unsupported section header drops the packet even if no PRB follows it.

Beats pass through an input register and a skid register into a 40-byte aligner window, from which the parser
takes one item (6 header bytes or one PRB) at a time. ``fh_tready`` is high while the skid register is empty and
the port is open. A beat moves into the window only when at most 32 bytes remain there after the item being taken,
and a beat of a new packet only once the previous packet has left the window. With packets sent back to back,
``fh_tready`` therefore falls at each packet boundary, typically for one or two beats.

The parser takes an item at the second clk_fh edge after the beat that carries its last byte is accepted at the
earliest, and later while earlier items wait in the window or the entry buffer is full. A header or PRB is in
progress from the acceptance of its first byte until the edge that takes it, and a setting applied at that edge is
not yet used for it. While the entry buffer has room, the parser takes one item at each edge, so every item whose
bytes have all been accepted is taken within sixteen clk_fh edges of the last acceptance.

When a completed PRB cannot be written because the entry buffer of its carrier holds 128 entries, counting writes
in flight, parsing stalls with the PRB in the window. ``fh_tready`` falls once the window and both registers are
full, which can be two or three beats after that PRB. No data is dropped for lack of space. Because the fill level
is taken from the synchronized read pointer, the room appears a few clk_fh edges after the decompressor reads an
entry, as given under Where requests meet.

Start of symbol
---------------

Each carrier keeps the symbol key (frameId, subframeId, slotId, symbolId) of its last written entry. An entry is
written with sos = 1 when the key of its packet differs from that one. Only written entries set the key: a packet
whose PRBs are all dropped or discarded leaves it as it was, so an entry after such a packet is compared with the
carrier's last written entry, not with the packet that wrote nothing. After rst_fh_n, and after rst_core_n has
emptied the entry buffer, the first entry written for each carrier has sos = 1.

IFFT out
========

Each entry gives three transfers, group 0, 1 and 2 in that order, back to back as far as ``ifft_tx_ready`` allows.
A transfer completes at a clk_core edge that samples ``ifft_tx_valid`` and ``ifft_tx_ready`` high. Once valid is
high, it and the data stay unchanged until the transfer completes, except at a reset (the specification, Resets).
Entries are not interleaved. At most one entry is read in three cycles, which lets the port carry one transfer in
each cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Content
   * - ``ifft_tx_data[32k+15:32k]``
     - I of resource element 4 x group + k (k = 0 to 3)
   * - ``ifft_tx_data[32k+31:32k+16]``
     - Q of the same resource element
   * - ``ifft_tx_carrier``
     - carrier of the entry
   * - ``ifft_tx_prb``
     - PRB index from the tag
   * - ``ifft_tx_group``
     - 0, 1 or 2
   * - ``ifft_tx_sos``
     - tag sos, on all three transfers of the entry

The carriers are served round robin by entry among those whose buffer is not empty. After an entry of carrier c,
carrier 1 - c has priority, and after rst_core_n carrier 0 has it. ENTRY_SENT counts an entry when its group 2
transfer completes.

IFFT return
===========

A return transfer is accepted at a clk_core edge that samples ``ifft_rx_valid`` and ``ifft_rx_ready`` high. It
carries one sample of each carrier, with I in ``ifft_rx_cN_data[15:0]`` and Q in ``ifft_rx_cN_data[31:16]``.
``ifft_rx_sos`` = 1 marks the first sample of a symbol, and the exponents ``ifft_rx_cN_exp`` are then latched for
both carriers and apply from that transfer on.

``ifft_rx_ready`` comes from a flop and is gated only by the port-open condition (the specification, Port closing
and opening). It is high in a cycle only if the port is open (core out of reset, settings applied and no clk_smp
reset notice), no transfer was accepted in the previous cycle, and the output FIFO has at least one free word.
While the port has been open for a cycle and the FIFO has words to spare, it is high in every cycle after one
without an acceptance. Free words are 128 less the occupancy from the synchronized read pointer less the words in flight. Each accepted transfer
gives one FIFO word, written a fixed latency later. Because the words in flight are counted, the FIFO does not
overflow. A word that did arrive with the FIFO full would be dropped, taken off the admission count and flagged in
STATUS.overflow.

DAC transport
=============

The read side fetches words from the FIFO ahead of the stream into the macro output and then into the output
register, whose word is ``dac_data``. The occupancy is the number of words in the FIFO, seen through the
synchronized write pointer, plus the up to two words already fetched. The start threshold T is FIFO_THRESHOLD, with
0 taken as 1 and values above 128 taken as 128. A change of FIFO_THRESHOLD takes effect at the next start. The start
condition is judged in each clk_smp cycle, and the stream starts at the edge that ends the cycle. The smp domain
applies a new value at its edge E (Settings) and the read side registers the clamped value at E + 1, so the cycle
after E + 1 is the first that judges a start against the new value: a start at edge E + 2 or later uses it, and a
start at E + 1 or earlier uses the old value. A word written at clk_core edge C joins the occupancy at the third
clk_smp edge after C, or the fourth if the first sample of the pointer is metastable, and a start at the edge after
that is the first that can count it. The stream is idle until a clk_smp edge at which the output register holds a
word and the occupancy is at least T. It starts running at that edge and ``dac_valid`` rises with it, at
most 6 clk_smp edges after the clk_core edge that writes word T (7 if the first sample of the pointer is
metastable). While it runs, ``dac_valid`` is high whenever the output register holds a word. A word moves on at a
clk_smp edge that samples ``dac_valid`` and ``dac_ready`` high, and the data stay unchanged until then.

.. list-table::
   :header-rows: 1

   * - ``dac_data`` bits
     - Content
   * - [15:0], [31:16]
     - I and Q of the earlier sample
   * - [47:32], [63:48]
     - I and Q of the later sample

An underflow is a clk_smp cycle in which the stream is running, ``dac_ready`` is high and ``dac_valid`` is low. It
increments UNDERFLOW_COUNT, sets STATUS.underflow, and returns the stream to idle until the start condition holds
again. Because ``dac_valid`` rises with the start, a start does not count an underflow. At one word per clk_smp
cycle the DAC transport takes 983.04 Msps. The core can supply one sample per core cycle, which is enough for a
sustained workload to show no underflow.

A clk_cfg reset withdraws the applied smp settings until the defaults have been applied again. Meanwhile
``dac_valid`` is low, and a running stream returns to idle without counting an underflow. No word is dropped, and
the stream starts again from the words held.

Register port
=============

The register port uses a four-phase request and acknowledge handshake (the convention of the GenBuf example in
"Introduction to Formal Verification using Rulebase").

1. In idle, ``cfg_req`` and ``cfg_ack`` are 0.
2. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and keep them stable until you
   see ``cfg_ack`` high.
3. At the first clk_cfg edge that samples req = 1 with ack = 0, the block performs the access once and sets
   ack = 1. The read data is valid on ``cfg_rdata`` with ack, and is held until the next read completes. A read
   returns the registers as they were before that edge, so a change made at that edge is returned by the next
   read.
4. You drop ``cfg_req``. At the first clk_cfg edge that samples req = 0, the block drops ack.
5. You may raise req again once you have seen ack low.

Writes to read-only or unmapped addresses are ignored, reads of unmapped addresses return 0, and all accesses are
acknowledged. Bits outside the fields of a register are not stored and read 0. ``cfg_rdata`` is 0 from the first
clk_cfg edge after rst_cfg_n falls until the next read completes.

.. list-table::
   :header-rows: 1
   :widths: 7 17 6 30 12 8

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
     - Domain
   * - 0x00
     - ID
     - RO
     - [7:0] metal revision, [15:8] base-layer set, [31:16] block code 0x0D0C
     - 0x0D0C_0101
     -
   * - 0x01
     - CONTROL
     - RW
     - [0] carrier 0 enable, [1] carrier 1 enable
     - 0
     - core
   * - 0x02
     - PRB_COUNT
     - RW
     - [8:0] PRBs per carrier
     - 273
     - fh
   * - 0x03
     - EAXC_MAP
     - RW
     - [15:0] carrier 0 eAxC, [31:16] carrier 1 eAxC
     - 0x0001_0000
     - fh
   * - 0x04
     - EAXC_MASK
     - RW
     - [15:0]
     - 0xFFFF
     - fh
   * - 0x05
     - RENORM_REF
     - RW
     - [3:0] carrier 0, [11:8] carrier 1
     - 0
     - core
   * - 0x06
     - NCO_FREQ_C0
     - RW
     - [31:0]
     - 0
     - core
   * - 0x07
     - NCO_FREQ_C1
     - RW
     - [31:0]
     - 0
     - core
   * - 0x08
     - NCO_PHASE_C0
     - RW
     - [31:0]
     - 0
     - core
   * - 0x09
     - NCO_PHASE_C1
     - RW
     - [31:0]
     - 0
     - core
   * - 0x0A
     - FIFO_THRESHOLD
     - RW
     - [7:0]
     - 32
     - smp
   * - 0x10
     - SETTINGS_STATUS
     - RO
     - [0] fh, [1] core, [2] smp
     -
     - cfg
   * - 0x11
     - STATUS
     - RO
     - [0] underflow seen (smp), [1] overflow seen (core), [2] stream running (smp)
     -
     -
   * - 0x12
     - PRB_WRITTEN
     - RO
     - [15:0] entries written
     -
     - fh
   * - 0x13
     - PRB_DROPPED
     - RO
     - [15:0] PRBs past prb_count
     -
     - fh
   * - 0x14
     - PRB_DISCARDED
     - RO
     - [15:0] partial or errored PRBs
     -
     - fh
   * - 0x15
     - PACKET_DROPPED
     - RO
     - [15:0] dropped packets
     -
     - fh
   * - 0x16
     - UNDERFLOW_COUNT
     - RO
     - [15:0]
     -
     - smp
   * - 0x17
     - ENTRY_SENT
     - RO
     - [15:0] entries sent to the IFFT port
     -
     - core

ID tells releases apart by their layout. The block code is always 0x0D0C. The base-layer set numbers the cell
layers below the first metal that a release is built on, from 1 for the layout of release 1.2. The metal revision
numbers the changes made in the metal and via layers alone on that set, from 0 for the set as first routed. The next
metal-only change therefore raises the metal revision, and a new layout raises the base-layer set and starts again at
metal revision 0. Releases 1.0 to 1.8 all read 0x0D0C_0001 and cannot be told apart by ID, although releases 1.0,
1.1 and 1.2 differ at their ports. A base-layer set of 0 occurs only in that value.

.. list-table::
   :header-rows: 1

   * - ID
     - Releases
     - Layout
   * - 0x0D0C_0001
     - 1.0 to 1.8
     - not told apart
   * - 0x0D0C_0101
     - 1.9 to 1.11
     - base-layer set 1 (the layout of release 1.2), metal revision 1

The counters wrap and are cleared only by the reset of their domain. STATUS.underflow and STATUS.overflow stay set
until the reset of their domain, and STATUS.running is 1 while the stream runs.

Settings
--------

A read of an RW register returns the last written value at once. The value reaches its domain by a settings
transfer, which carries all registers of that domain and is applied there at one edge. SETTINGS_STATUS bit D is 0
from the edge of any write to an RW register of domain D until a transfer that carries that write has been applied,
and while D, or the register file, is in reset or waiting for its first transfer after reset. When you read it as 1,
the values that you read back are the ones that D uses.

D's reset reaches the register file as its reset pin taken through two clk_cfg flops, and clears bit D at the third
clk_cfg edge after the pin falls, or the fourth if the first sample of the pin is metastable. A read performed at the
fourth clk_cfg edge after the fall or later (the fifth with a metastable first sample) returns bit D = 0 for as long
as the pin is low. A read at an earlier edge can return 1: the bit keeps its value until the clear, and a transfer
whose handshake completes at the edge before the clear sets it then. The fall of the pin drops D's acknowledge at D's
first edge after it, and a transfer that D would apply at that edge or later is not applied at all. The handshake of a
transfer that started at S therefore completes only if D applied it and its acknowledge is still high at the clk_cfg
edge that takes the first sample (S + 1, or S + 2 if that sample is metastable), and only if that completion comes
before the clear. Otherwise the bit stays 0, and the settings go again with the first transfer after the reset.

A write is performed at the clk_cfg edge W at which ``cfg_ack`` rises. The register file sends each domain one
transfer at a time, and a transfer carries the values of the domain's registers written before the edge at which it
starts. A write performed at that edge itself goes with the next transfer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At W
     - The transfer that carries the write starts at
   * - No transfer of the domain is in flight
     - W + 1
   * - A transfer that started at clk_cfg edge S is in flight
     - S + 6, or S + 7 or S + 8 if first samples of the acknowledge in clk_cfg are metastable

A transfer is in flight from its start S until the edge at which the next one can start. The domain applies the
transfer at the third edge of its own clock after S, or the fourth if the first sample of the request is
metastable, and raises its acknowledge there. The register file takes the acknowledge through two clk_cfg flops and
completes the handshake at S + 3, or S + 4 if the first sample of the acknowledge is metastable. Bit D rises at that
edge unless a write to D was performed at S or later, so a read performed at S + 4 or later (S + 5) returns 1. For the core domain this edge is called E below. At the nominal clocks, with 10.625 clk_core cycles in
a clk_cfg cycle, E falls at these clk_core edges, counted after W:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - At W
     - E, first samples on time
     - E, first samples metastable
   * - No core transfer in flight
     - 13th or 14th
     - 13th to 15th
   * - A core transfer in flight
     - 13th to 67th
     - 13th to 89th

Writes to one domain apply at one edge only if one transfer carries them. The port performs at most one access in
two clk_cfg cycles, so a burst of writes at that rate to an idle domain splits as follows. The first write, at W,
starts a transfer at W + 1 that carries it alone. The writes at W + 2, W + 4 and W + 6 are carried together by the
second transfer, which starts at W + 7 (W + 8 or W + 9 with metastable first samples). A write at W + 8 goes with
the third transfer, or with the second if that started at W + 9. To have up to three registers of a domain applied
together, write any register of the domain first, for example CONTROL with the value that it holds, and the three
right after it at that rate.

In the core domain each setting takes effect with traffic as follows. A return transfer accepted at clk_core edge A
gives the carrier's samples 2n and 2n + 1 (the specification, NCO), and the table uses the edges of the
specification, Latency.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Setting
     - First use of the value applied at E
   * - RENORM_REF
     - The first transfer accepted at E or later. The renormalizer registers the shift of a transfer accepted at A
       at edge A + 1, so the transfer uses the new value if A + 1 comes after E.
   * - NCO_FREQ and NCO_PHASE
     - The first sample whose NCO edge comes after E. The NCO edge is A + 9 for z\ :sub:`first` and A + 10 for
       z\ :sub:`second`, and a sample takes both values there. The first sample with the new values is therefore
       z\ :sub:`second` of a transfer accepted at E - 9, or else z\ :sub:`first` of the first transfer accepted at
       E - 8 or later.
   * - CONTROL
     - As given under Where requests meet

A sample never mixes old and new values. Its I and Q come from one angle, both samples of a transfer come from one
reference, and a sample uses either both old or both new NCO values of its carrier. Sample t advances the phase by
the NCO_FREQ that it uses, so a new frequency first moves the angle of the sample after it, and the accumulator is
not reset. The NCO values take effect up to five transfers ahead of the reference (those accepted at E - 9 to
E - 1). A change of exponent on a transfer with ``ifft_rx_sos`` = 1 accepted at E meets the new reference on that
same transfer.

Status
------

The fh, core and smp domains send snapshots of their counters and flags to the register file continuously. A read
returns the latest snapshot that has arrived. Its value is one that the counter held at an edge of its clock no
more than 120 ns (12 clk_cfg cycles) before the edge at which ``cfg_ack`` rises, and it is not torn.

A snapshot lands at the third clk_cfg edge after its domain takes it, and the acknowledge rises with it. The
domain's part of each turn of the handshake, three of its edges, takes less than one clk_cfg cycle. The acknowledge
therefore falls 3 cycles after the landing, and the next snapshot, taken when the domain sees it fall, lands 3
cycles after that. Snapshots land every 6 clk_cfg cycles, and a read returns a value at most 9 cycles (90 ns) old. A
metastable first sample adds one clk_cfg edge at each of the three crossings into clk_cfg, which gives the 12
cycles. The domain's part still takes less than one clk_cfg cycle, because a first sample can be metastable only
when the change came just before that edge. The domain's fourth edge then comes less than three of its periods and
that short time after the change. For clk_fh this is 7.68 ns plus at most the late-sample window of the simulations
(the specification, Crossing verification).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register write during a settings transfer of the same domain
     - The transfer in flight keeps its data. A second transfer follows with all registers of the domain and
       applies the last written value. SETTINGS_STATUS shows 0 until the second transfer has been applied.
   * - Several writes to one domain in quick succession
     - They are carried by one transfer or by several, as given under Settings, and each transfer applies the
       values written before its start. A mix of old and new registers can therefore be applied for a while,
       and the last written values are applied in the end.
   * - A write to a domain that is in reset
     - The register file takes it at once, and it is applied with the first transfer to the domain after the
       reset.
   * - A counter read while it counts
     - A recent value, as given under Status. Successive reads do not go back, except when the counter wraps,
       its domain is reset, or rst_cfg_n has been asserted between the reads.
   * - A counter read during the reset of its domain
     - The last snapshot from before the reset, until snapshots from after the release arrive and show the cleared
       count.
   * - Entry buffer full and read at once
     - The read happens first. The ingress sees the free slot at the third clk_fh edge after the read, or the
       fourth if the first sample of the pointer is metastable, and then writes the waiting PRB. No entry is lost
       or overwritten.
   * - Entry buffer empty and written at once
     - The decompressor sees the entry at the third clk_core edge after the write, or the fourth if the first
       sample of the pointer is metastable.
   * - Output FIFO full and read at once
     - The read happens first. Admission sees the free word at the third clk_core edge after the read, or the
       fourth if the first sample of the pointer is metastable, and ``ifft_rx_ready`` can rise on the edge after
       that. STATUS.overflow stays 0.
   * - An IFFT return transfer accepted in the same cycle as the FIFO fills
     - The free-word count includes the transfer from its acceptance on, and its word therefore has a place in the
       FIFO. Ready is low in the next cycle, as after any acceptance, and stays low until a word has been read and
       seen.
   * - Both carriers have entries
     - Entries alternate between the carriers, as given under IFFT out. Whether an entry that becomes visible in
       the cycle of the choice is taken by it is free.
   * - Carrier enable rising with traffic
     - The core applies CONTROL at one clk_core edge E, where the top-level ``carrier_enable`` signal rises. The
       delay line, NCO phase and valid bits of the carrier are cleared at the next edge, and its output valid is
       passed only from the edge after that. The first transfer that goes through the carrier is the first one
       accepted after E. It is n = 0 and gives samples t = 0 and 1. The carrier adds nothing to the words of
       transfers accepted at E or earlier. This also holds when E is the first rise after rst_core_n or after
       power-up.
   * - Carrier enable falling with traffic
     - A carrier contributes to the word of a transfer accepted at edge A only if ``carrier_enable`` is high in
       all cycles from edge A - 1 to edge A + 21, that is, if it rose at A - 1 or earlier and falls at A + 21 or
       later. Both samples of the word are summed at A + 21 (the specification, Latency), and a carrier therefore
       contributes to both samples of a word or to neither.
   * - A change of NCO_FREQ, NCO_PHASE or RENORM_REF with traffic
     - The core applies it at one clk_core edge E, the 13th or 14th after the write's acknowledge when no core
       transfer is in flight (the 15th at most if the first sample is metastable). RENORM_REF takes effect from
       the first transfer accepted at E or later, and the NCO values from the first sample whose NCO edge comes
       after E, as given under Settings. No sample mixes old and new values, and the phase accumulator is not
       reset.
   * - A change of PRB_COUNT, EAXC_MAP or EAXC_MASK with traffic
     - PRB_COUNT applies to all PRBs that start after it has been applied, and the map to all packets whose
       common header completes after that. For a PRB or header in progress at that edge the order is free. In a
       section with numPrbu = 0, the section's PRB count comes from the value applied when the ingress takes its
       section header, and each PRB's range check uses the value applied when the ingress takes that PRB. A count
       raised in between still ends the section at the old count, and a lowered one drops the section's PRBs at
       or past the new count (PRB_DROPPED).
   * - A register request raised while ack is still high
     - The block must first sample req = 0 at a clk_cfg edge, which drops ack. The request that rose meanwhile is
       then performed at the next edge that samples req = 1 with ack = 0. If no edge sampled req low, the block
       sees one continuous request, and no second access happens.
   * - A register request at the release of rst_cfg_n
     - It is performed at the third clk_cfg edge after the pin rises, or the fourth if the first sample is
       metastable.
   * - tuser and tlast on the same beat
     - As for tuser. The packet counts once in PACKET_DROPPED, and a PRB left incomplete by the earlier beats
       counts once in PRB_DISCARDED.
   * - ``ifft_rx_sos`` on a transfer while a carrier is disabled
     - The exponent of that carrier is latched anyway.

Resets
======

What each reset does, how soon each port closes and opens, and the minimum reset length are given in the
specification, Resets. A testbench must also allow for the following:

* A transfer that a port accepts in the closing window after the reset pin at the other side of its store falls is
  processed, but the data written from it is lost with the store (the specification, What one reset does).
* At a reset, ``ifft_tx_valid`` and ``dac_valid`` can fall before their transfer completes.
* After rst_cfg_n falls, the fh side takes the default eAxC map and PRB count at the third clk_fh edge (the fourth
  if the first sample of the pin is metastable). Every header and PRB that the ingress takes from the next edge on
  is parsed with the defaults, including those of beats that it held at the fall or accepted before ``fh_tready``
  fell at the second edge (the third). ``fh_tready`` stays low until the first settings transfer after the reset
  has been applied.
* The fall of a port's own reset pin drops its ready or valid output through gates alone, asynchronously to the
  port's clock (the specification, Port closing and opening): 123 to 231 ps after the pin at FF and 260 to 453 ps
  at SS in the views of release 1.5. A neighbour resets its receiving register with the same reset, or asserts the
  reset in step with the port's clock and times the fall as a path of that clock (integration notes, Resets).
* After rst_fh_n falls, at most three entries already read from the entry buffer still start on ``ifft_tx_``, or
  four if the first sample of the notice is metastable, each with all three groups. At most three of them start
  after the third clk_core edge after the fall in either case. No entry starts after them until the fh side is
  running again and new entries are written.
