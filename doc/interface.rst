===================
maize_mre interface
===================

maize_mre takes host writes on its west edge and mirrors each of them as one
FCP write exchange on each of its two array ports at the east edge. A register
ring on the south edge configures it and reads its counters. This document
specifies what is seen at these ports and registers. The design behind them is
given in *maize_mre specification*.



1 Ports
=======

1.1 Clocks and resets
---------------------

The clock and reset inputs are listed below. Every reset is active low and
asynchronous at its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - core clock, 1.0625 GHz
   * - hif_clk
     - in
     - 1
     - host clock, core_clk divided by 2, edge-aligned with it (531.25 MHz)
   * - p0_clk, p1_clk
     - in
     - 1
     - port clocks from the MACs, 425 MHz, asynchronous
   * - ring_clk
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous
   * - core_rst_n
     - in
     - 1
     - reset of the engine core, the host interface and the registers
   * - p0_rst_n, p1_rst_n
     - in
     - 1
     - reset of one array port
   * - ring_rst_n
     - in
     - 1
     - reset of the ring interface

1.2 Host interface
------------------

The host ports below connect to the PCIe DMA engine and are all clocked by
hif_clk.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Width
     - Description
   * - host_cmd_valid
     - in
     - 1
     - descriptor beat valid
   * - host_cmd_ready
     - out
     - 1
     - descriptor beat taken
   * - host_cmd_data
     - in
     - 128
     - descriptor beat (section 2.1)
   * - host_wr_tvalid
     - in
     - 1
     - write data beat valid (AXI4-Stream)
   * - host_wr_tready
     - out
     - 1
     - write data beat taken
   * - host_wr_tdata
     - in
     - 128
     - 16 bytes of write data
   * - host_wr_tlast
     - in
     - 1
     - last beat of a command's data
   * - host_cpl_valid
     - out
     - 1
     - completion valid
   * - host_cpl_ready
     - in
     - 1
     - completion taken
   * - host_cpl_data
     - out
     - 64
     - completion (section 2.4)

1.3 Array ports
---------------

Each array port p (0 or 1) has the transmit and receive frame streams below,
clocked by its own pP_clk. The MACs add CRC, delimiters and FEC.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Port
     - Dir
     - Width
     - Description
   * - pP_tx_valid
     - out
     - 1
     - transmit word valid
   * - pP_tx_ready
     - in
     - 1
     - transmit word taken by the MAC
   * - pP_tx_data
     - out
     - 64
     - 8 frame bytes (section 3.1)
   * - pP_tx_sof
     - out
     - 1
     - first word of a frame
   * - pP_tx_eof
     - out
     - 1
     - last word of a frame
   * - pP_tx_half
     - out
     - 1
     - always 0 (every sent frame is a whole number of words)
   * - pP_tx_abort
     - out
     - 1
     - with eof, the frame is cut and must be discarded (section 5.1)
   * - pP_rx_valid
     - in
     - 1
     - receive word valid
   * - pP_rx_ready
     - out
     - 1
     - receive word taken by the engine
   * - pP_rx_data
     - in
     - 64
     - 8 frame bytes
   * - pP_rx_sof
     - in
     - 1
     - first word of a frame
   * - pP_rx_eof
     - in
     - 1
     - last word of a frame
   * - pP_rx_half
     - in
     - 1
     - with eof, bits 31 to 0 of the word are not part of the frame
   * - pP_rx_error
     - in
     - 1
     - with eof, the MAC found the frame bad

1.4 Register ring and scan
--------------------------

The ring ports are clocked by ring_clk. The scan ports are used in the shift
mode only, on the 10 ns test clock, and scan_en is held at 0 in functional
operation.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring byte in
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring byte out
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - ring byte valid
   * - scan_en
     - in
     - 1
     - test clock
     - scan shift enable
   * - scan_in
     - in
     - 16
     - test clock
     - chain inputs
   * - scan_out
     - out
     - 16
     - test clock
     - chain outputs, 0 until the chains are stitched

1.5 Transfer rules
------------------

Every output is driven from a register. Every input is captured in a register,
except the ready inputs, which may feed logic that ends in a register in the
same cycle.

On every valid and ready pair a transfer takes place on a rising edge of the
interface clock where both are high. Once valid is high, it stays high, with
its data and flags unchanged, until the transfer. The rule binds the host, the
MACs and the engine alike. Ready may change in any cycle and need not wait for
valid.

A frame on a transmit or receive stream starts with a word that has sof set
and ends with a word that has eof set. The MAC delivers only whole frames on
the receive stream. Within a frame that the engine sends, tx_valid stays high
from the sof word to the eof word, with no idle cycle between words. A frame
cut by a reset is the only exception: a core reset closes it with an abort
word (section 5.1), and a port reset cuts it without an end word (section
5.2).

No port accepts a transfer while the logic behind it is in reset or held.
Section 5 gives the state of each port during each reset.


2 Host interface
================

2.1 Descriptor
--------------

A descriptor is two beats on host_cmd_data, beat 0 first. Host byte order is
little endian, with byte k of a beat at bits 8k+7 to 8k. The fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Beat
     - Bits
     - Field
   * - 0
     - 127:0
     - CDB bytes 0 to 15, byte k at bits 8k+7 to 8k
   * - 1
     - 63:0
     - FCP_LUN bytes 0 to 7, byte k at bits 8k+7 to 8k
   * - 1
     - 95:64
     - data length in bytes, unsigned
   * - 1
     - 111:96
     - command id, returned in the completion
   * - 1
     - 119:112
     - task attribute, copied to FCP_CNTL byte 1
   * - 1
     - 127:120
     - reserved, ignored

The two beats may be taken back to back or with gaps, and host_cmd_ready can be
low between them.

2.2 Acceptance
--------------

A command is accepted when its length is at least 16, at most 32,768 and a
multiple of 16. Any other length (0, above 32,768 or not a multiple of 16) is
rejected. A rejected command takes a tag and a command queue entry but no
buffer space, opens no exchange, counts one in HOST_REJECT when it is taken
and completes with code REJECTED.

The intake takes a descriptor when all of the conditions below hold.

* The tag at the allocation pointer is free. Tags are allocated in increasing
  order modulo 256, from tag 0 after a core reset. A tag is free again once
  the host has taken its completion and its buffer space has been released.
* For an accepted command, length / 16 words of buffer are free. The buffer
  is a ring of 2,048 words, allocated in order and wrapping around, and space
  is freed in allocation order.
* The command queue (64 entries) has room.
* The core side is out of reset.

The intake takes the first beat of a descriptor at most 2 hif_clk cycles
after it is offered. Once these conditions hold, the intake takes the
descriptor's second beat within 4 hif_clk cycles of its offer, or of the
cycle in which the conditions come to hold if that is later. A cycle count
here starts at the first rising edge of hif_clk at which the beat is
offered, and the beat is taken at the edge that the count reaches.

Descriptors are accepted while CTRL.ENABLE is 0, and they wait in the command
queue until it is set.

2.3 Write data
--------------

Every command, accepted or rejected, is followed on host_wr by its data stream,
in descriptor order, ending with a beat that has tlast set. The intake takes
beats only for a descriptor that it has already accepted, and holds
host_wr_tready low otherwise. The intake takes each beat of an accepted
command within 2 hif_clk cycles of its offer, counted as in section 2.2, or
of the acceptance of its descriptor if that is later.

An accepted command's stream has exactly length / 16 beats. Beat i holds
command bytes 16i to 16i+15, with byte k of the beat at bits 8k+7 to 8k. The
intake takes exactly length / 16 beats. If tlast is not set on the last of
them, or is set on an earlier one, HOST_TLAST counts one and the beats are
taken as counted, with no resynchronization.

A rejected command's stream has ceil(length / 16) beats, and one beat when the
length is 0. The intake takes such beats up to and including the first beat
with tlast set, and discards them. Their data never reaches a buffer word.

2.4 Completion
--------------

Each command gets exactly one completion on host_cpl_data, with the fields
below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - command id
   * - 16
     - good, 1 only when both exchanges ended with good status
   * - 19:17
     - code (table below)
   * - 20
     - failing port, the port whose status is reported (0 for GOOD and
       REJECTED)
   * - 23:21
     - reserved, 0
   * - 31:24
     - SCSI status byte of the reported FCP_RSP
   * - 35:32
     - sense key
   * - 39:36
     - reserved, 0
   * - 47:40
     - ASC
   * - 55:48
     - ASCQ
   * - 63:56
     - engine tag

The status byte, sense key, ASC and ASCQ are taken from the reported FCP_RSP
for code TARGET and are 0 for every other code, whichever port's end is
reported and in whichever order the two ends arrive. An FCP_RSP with a format
error (section 3.9) therefore completes with PROTOCOL and a status byte of 0,
whatever status it carries.
The codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Meaning
   * - 0
     - GOOD
     - both FCP_RSP frames good
   * - 1
     - TARGET
     - an FCP_RSP that is not good, with its status and sense
   * - 2
     - REJECTED
     - the length rule of section 2.2 failed, and no exchange was opened
   * - 3
     - PROTOCOL
     - a refused XFER_RDY or an FCP_RSP whose format is bad (section 3.9)
   * - 4
     - PORT_RESET
     - the port was reset while the exchange was open
   * - 5
     - TIMEOUT
     - the exchange timed out (section 3.10)

2.5 Completion rules
--------------------

A completion is good only when both exchanges ended with a good FCP_RSP. Any
other completion reports the first failing exchange end, in the order in which
the ends reach the status merger. When ends from both ports reach it in the
same cycle, port 0 counts as first.

Completions leave in the order in which commands complete, not in descriptor
order. A rejected command completes when the sequencer pops it from the
command queue, which needs CTRL.ENABLE set, initialization ended and neither
port held. That can be before earlier commands complete. A completion can also
come before the host has streamed all of the command's data, for example after
an early FCP_RSP on both ports. The host still sends the whole stream of
section 2.3.

host_cpl_valid rises at most 26 + W core cycles after the end word of the
frame that ends the second exchange, where W is that frame's length in
words (32 core cycles, 30 ns, for a 48-byte FCP_RSP). The bound holds when
no completion waits ahead of it and the port's receive path is not backed
up (section 3.6). Each operation that goes ahead of the frame's event in the
port's sequencer pipeline adds 2 core cycles (*maize_mre specification*,
section 3.5).

2.6 Throughput range and split rule
-----------------------------------

Both ports send at full rate, one 64-bit word per port-clock cycle, when at
least two commands fit in the buffer at once. Full rate holds for commands of
at most 16 KB and a target turnaround (from the end of FCP_CMND to the start
of XFER_RDY) of at most about 1,800 port cycles. The derivation is given in
*maize_mre specification*, section 8.2. Commands larger than 16 KB, and
targets that serve the newest command first, run slower but still complete.

The host driver splits a write larger than 32 KB into commands of at most
32 KB, each a multiple of 16 bytes. For full rate it uses commands of at most
16 KB.


3 Frames
========

3.1 Word and byte order
-----------------------

Each 64-bit port word holds 8 frame bytes. Frame byte n is in word n / 8
(rounded down), at bits 63 - 8m to 56 - 8m with m = n mod 8. The first byte of
a word is at bits 63 to 56. Fields of several bytes are sent most
significant byte first. With eof, half marks a last word whose bits 31 to 0
are not part of the frame. A frame of W words has 8W bytes, or 8W - 4 with
half. The engine never sets tx half.

Host data byte k of a 16-byte buffer word goes to port word k / 8 of the pair
(bytes 0 to 7 in the first word, bytes 8 to 15 in the second). Within the word
the byte with the lower address is sent first, at bits 63 to 56.

3.2 Frame header
----------------

Every frame starts with the three header words below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - 63:56
     - R_CTL
   * - 0
     - 55:32
     - D_ID
   * - 0
     - 31:24
     - CS_CTL, 0 in sent frames
   * - 0
     - 23:0
     - S_ID
   * - 1
     - 63:56
     - TYPE, 0x08
   * - 1
     - 55:32
     - F_CTL
   * - 1
     - 31:24
     - SEQ_ID
   * - 1
     - 23:16
     - DF_CTL, 0 in sent frames
   * - 1
     - 15:0
     - SEQ_CNT
   * - 2
     - 63:48
     - OX_ID
   * - 2
     - 47:32
     - RX_ID
   * - 2
     - 31:0
     - PARAMETER

3.3 Sent frames
---------------

The engine sends two frame types. Their header values are given below. D_ID is
the port's P0_D_ID or P1_D_ID register and S_ID is the S_ID register. OX_ID is
the exchange's generation in bits 15 to 8 and its tag in bits 7 to 0.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Field
     - FCP_CMND
     - FCP_DATA
   * - R_CTL
     - 0x06
     - 0x01
   * - F_CTL
     - 0x290000
     - 0x000008, and 0x090008 on the last frame of a burst (end of
       sequence, sequence initiative)
   * - SEQ_ID
     - next value of the port's counter (section 3.5)
     - value taken at the start of the burst
   * - SEQ_CNT
     - 0
     - frame number within the burst, from 0
   * - RX_ID
     - 0xFFFF
     - RX_ID of the XFER_RDY that requested the burst
   * - PARAMETER
     - 0
     - relative offset of the frame's first payload byte
   * - Words
     - 7
     - 3 + payload bytes / 8

The FCP_CMND payload (words 3 to 6) is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Content
   * - 3
     - 63:0
     - FCP_LUN bytes 0 to 7, byte 0 first
   * - 4
     - 63:56
     - CRN, 0x00
   * - 4
     - 55:48
     - task attribute from the descriptor
   * - 4
     - 47:40
     - task management flags, 0x00
   * - 4
     - 39:32
     - 0x01 (WRDATA)
   * - 4
     - 31:0
     - CDB bytes 0 to 3, byte 0 first
   * - 5
     - 63:0
     - CDB bytes 4 to 11
   * - 6
     - 63:32
     - CDB bytes 12 to 15
   * - 6
     - 31:0
     - FCP_DL, the command length in bytes

3.4 Bursts and data frames
--------------------------

Each accepted XFER_RDY requests one burst of BURST_LEN bytes from offset
DATA_RO. The burst is sent as BURST_LEN / 2,048 (rounded down) frames of 2,048
payload bytes, followed by one shorter frame with the rest when BURST_LEN is
not a multiple of 2,048. Frame j of the burst carries command bytes from
offset DATA_RO + 2,048j, and its PARAMETER holds that offset.

The FCP_CMND request of a command reaches the frame builder of each port at
most 3 core cycles after the command's second descriptor beat is taken,
when CTRL.ENABLE is set and nothing is ahead of it: the command queue holds
no other command, and no other operation waits in either port's sequencer
pipeline. From then on, the frame that the port is building is the only
wait, and the port sends the FCP_CMND as soon as it is between frames.

A port starts the oldest requested burst whose first frame is wholly in the
buffer, and sends that burst to its end before it starts another. Each data
frame starts only when its whole payload is in the buffer. FCP_CMND frames
of other commands may be sent between the frames of a burst. The frame
builder chooses the next burst once it has read the last buffer word of the
running burst. FCP_CMND frames that wait then, or come later, still go
before the chosen burst's first frame. With up to 130 words still in the
transmit crossing (section 3.11), the choice can come well before the
running burst's last word leaves the port.

3.5 Sequence rules
------------------

Each port opens one sequence for each FCP_CMND and one for each burst. Each new
sequence takes the next value of the port's 8-bit counter, and consecutive
sequences on a port carry SEQ_ID values one apart, modulo 256. The first value
after a reset is free. All frames of a burst carry the same SEQ_ID, and
SEQ_CNT counts them from 0. At most one data sequence is open on a port at a
time, and an FCP_CMND sent during a burst never carries the burst's SEQ_ID.

3.6 Received frames
-------------------

The engine stores at most 64 words of a received frame (RX_MAX_WORDS). A
longer frame is still taken from the MAC to its end word and is then dropped,
so it never blocks the port. The parser drops each frame that meets one of the
conditions below, and the port's P0_RX_DROP or P1_RX_DROP counts one for it.
Per-port counters are written PP_RX_DROP, PP_STALE, PP_PROTO and PP_TIMEOUT
below.

* It is longer than 64 words.
* rx_error is set on its end word.
* It arrives while CTRL.ENABLE is 0.
* Its R_CTL and TYPE are neither those of XFER_RDY (0x05, 0x08) nor those of
  FCP_RSP (0x07, 0x08).
* Its D_ID differs from the S_ID register, or its S_ID differs from the
  port's P0_D_ID or P1_D_ID register.
* It is shorter than its type needs, 36 bytes for XFER_RDY and 48 bytes for
  FCP_RSP.

No other header field is checked. Each frame that is not dropped becomes one
event for the exchange named by its OX_ID. Words that arrive outside a
frame, such as the rest of a frame cut by a reset, are discarded and not
counted.

An XFER_RDY that waits for a pending-burst entry (section 6) holds the
port's receive path. Behind it, the receive path takes every frame up to and
including the next one that the parser keeps, and then four more frames if
together they hold at most 127 words. rx_ready then stays low until the
XFER_RDY has entered the sequencer.

3.7 XFER_RDY
------------

An XFER_RDY is normally 5 words with half set on the last (36 bytes). The
engine reads the fields below and ignores the rest.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 2
     - 47:32
     - RX_ID, copied into the burst's data frames
   * - 3
     - 63:32
     - DATA_RO, relative offset of the burst in bytes
   * - 3
     - 31:0
     - BURST_LEN, burst length in bytes

3.8 FCP_RSP
-----------

An FCP_RSP has at least 48 bytes (6 words). Its payload starts at word 3 and is
laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Payload bytes
     - Word, bits
     - Field
   * - 0 to 7
     - 3
     - reserved
   * - 8 to 9
     - 4, 63:48
     - retry delay
   * - 10
     - 4, 47:40
     - flags (bit 0 FCP_RSP_LEN_VALID, bit 1 FCP_SNS_LEN_VALID, bit 2
       FCP_RESID_OVER, bit 3 FCP_RESID_UNDER)
   * - 11
     - 4, 39:32
     - SCSI status
   * - 12 to 15
     - 4, 31:0
     - FCP_RESID
   * - 16 to 19
     - 5, 63:32
     - FCP_SNS_LEN
   * - 20 to 23
     - 5, 31:0
     - FCP_RSP_LEN
   * - from 24
     - from 6
     - FCP_RSP_INFO (FCP_RSP_LEN bytes when FCP_RSP_LEN_VALID is set), with
       RSP_CODE at its byte 3, then the sense data

Let R be FCP_RSP_LEN when FCP_RSP_LEN_VALID is set and 0 otherwise, and S be
FCP_SNS_LEN when FCP_SNS_LEN_VALID is set and 0 otherwise. The sense data
starts at payload byte 24 + R and is read in fixed format. The sense key is
bits 3 to 0 of sense byte 2, ASC is sense byte 12 and ASCQ is sense byte 13.
ASC and ASCQ are taken when FCP_SNS_LEN_VALID is set and FCP_SNS_LEN is at
least 14, and are 0 otherwise. The sense key is taken when FCP_SNS_LEN_VALID
is set and FCP_SNS_LEN is at least 3, and is 0 otherwise. A target that
returns fixed-format sense data with an additional sense length of 0 sends 8
sense bytes, and its sense key is reported. On a response with a format
error, the sense key, ASC and ASCQ are all 0.

The response is good when all of the conditions below hold. RSP_CODE counts
as 0 when R is 0.

* The SCSI status is 0x00.
* FCP_RESID_UNDER and FCP_RESID_OVER are clear.
* FCP_RSP_LEN_VALID is clear, or RSP_CODE is 0.

The response has a format error when FCP_RSP_LEN_VALID is set and FCP_RSP_LEN
is not 0, 4 or 8, or when the payload is shorter than 24 + R + S bytes (the
sum taken without overflow). A response with a format error ends its exchange
with code PROTOCOL.

3.9 Exchange checks
-------------------

Each event names a tag and a generation by its OX_ID, and is checked against
that port's context for the tag. The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Event and condition
     - Outcome
     - Counter
   * - XFER_RDY or FCP_RSP, context not OPEN or generation different
     - stale, dropped, the exchange is not changed
     - PP_STALE plus 1
   * - XFER_RDY that passes the burst rule below
     - one burst queued, the next unrequested offset advances by BURST_LEN
     - none
   * - XFER_RDY that fails the burst rule
     - exchange ends with PROTOCOL, no burst queued
     - PP_PROTO plus 1
   * - FCP_RSP without format error
     - exchange ends, good or TARGET (section 3.8)
     - none
   * - FCP_RSP with format error
     - exchange ends with PROTOCOL
     - none

An XFER_RDY passes the burst rule when DATA_RO equals the exchange's next
unrequested offset (0 for the first), BURST_LEN is above 0 and a multiple of
16, and DATA_RO + BURST_LEN is at most the command length. A target must
therefore request the data of one exchange in order, each XFER_RDY starting
where the previous one ended. A repeated XFER_RDY for a range already
requested fails the exchange, and a duplicate or late FCP_RSP is stale.

3.10 Exchange end and timeout
-----------------------------

An exchange ends in one of four ways. A valid FCP_RSP ends it with that
response's status. A refused XFER_RDY or a badly formed FCP_RSP ends it with
PROTOCOL. A port reset ends it with PORT_RESET (section 5.2). The timeout ends
it with TIMEOUT.

The TIMEOUT register sets a tick period of TIMEOUT x 4,096 core cycles, and 0
disables the timeout. At each tick the sequencer visits the 256 tags of each
port in free pipeline slots, at the lowest priority. Activity is the open, an
accepted XFER_RDY, or the end of one of the exchange's bursts. A tag's visit
in one tick can come up to D = 4,500 core cycles (4.2 us) later than in
another, so an exchange that stays open with no activity fails between 2
tick periods less D and 3 tick periods plus D after its last activity. D is
derived in *maize_mre specification*, section 5.6, and holds for TIMEOUT of
2 or more. With TIMEOUT 1 a round of visits can outlast the tick period
under the heaviest load, a tick is then skipped, and the failure can come
later. With the reset value 0x0400 the tick period is 3.95 ms, and an idle
exchange fails between 7.89 ms and 11.85 ms after its last activity.
PP_TIMEOUT counts one for each timed-out exchange.

A new TIMEOUT value takes effect at the next multiple of 4,096 core cycles.
Ages are kept, so an open exchange can fail at any tick after the write, and
fails at the latest 3 new tick periods plus D after it.

The engine sends no ABTS. Bursts already queued for an exchange that has
ended are still sent to their end, and the target discards them. Any later
XFER_RDY or FCP_RSP for the ended exchange is stale.

3.11 Transmit buffering and release
-----------------------------------

Each port's transmit crossing holds up to 130 words that its MAC has not
taken: 128 in its two-clock store, one read ahead, and the word on
pP_tx_data. The frame builder writes a header word when the store has one free
word, and reads a buffer word, two frame words, when it has two. When the MAC
holds pP_tx_ready low, the crossing therefore fills to 130 words, or to 129
when the store has one word left for a buffer word.

A port's share of a command's buffer space is released (*maize_mre
specification*, section 6.3) once the frame builder has read the last buffer
word of the command's last burst on that port, and not when the MAC takes it.
Once pP_tx_ready has been low long enough for the crossing to fill, a port has
released a command if at most 130 words lie between the first word that the
MAC has not taken and the end word of the command's last frame, both
included. With 131 or more, the port releases the command only after the MAC
has taken the words beyond 130. The intake frees the space once both ports
have released the command and its data has all been written, and a
descriptor that waits for that space is then accepted (section 2.2). Up to
130 words of a command can therefore still wait in each port's crossing when
the next command is accepted into its space.


4 Register ring
===============

4.1 Packets
-----------

A packet is 6 bytes on consecutive ring_clk cycles with valid high. Its bytes
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - header, bit 7 response, bit 6 write, bits 5 to 4 zero, bits 3 to 0 node
       id
   * - 1
     - register index
   * - 2 to 5
     - data, most significant byte first (ignored in a read request)

The engine's node id is 2 (RING_NODE). A packet with response 0 and node id 2
is a request to the engine. It is taken off the ring, and after the access the
engine sends a response packet with the same header and response set, the
same index, and the register's value (after the write, for a write). Every
other packet is forwarded unchanged one ring_clk cycle later. The ring master
waits for each response before it sends the next request, and forwarded
packets and responses never overlap. A request that arrives while another is
pending is taken off, is not performed and gets no response. While the core
side is out of reset, the response's first byte leaves at most 6 ring_clk
cycles after the request's last byte.

4.2 Register map
----------------

The registers are listed below. Other indexes read 0 and ignore writes,
unused bits read 0, and writes to read-only registers are ignored. All
registers return to their reset values on core_rst_n only. Counters wrap and
count one per event.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 44

   * - Index
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4D524503
     - identity
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x02
     - S_ID
     - RW
     - 0
     - 23:0, own port address
   * - 0x03
     - P0_D_ID
     - RW
     - 0
     - 23:0, target address on port 0
   * - 0x04
     - P1_D_ID
     - RW
     - 0
     - 23:0, target address on port 1
   * - 0x05
     - TIMEOUT
     - RW
     - 0x00000400
     - 15:0, tick period in units of 4,096 core cycles, 0 disables
   * - 0x06
     - STATUS
     - RO
     - live
     - bit 0 initialization busy, bit 1 port 0 held, bit 2 port 1 held,
       bit 3 port 0 active, bit 4 port 1 active
   * - 0x08
     - P0_STALE
     - RO
     - 0
     - 31:0, stale events on port 0
   * - 0x09
     - P1_STALE
     - RO
     - 0
     - 31:0, stale events on port 1
   * - 0x0A
     - P0_RX_DROP
     - RO
     - 0
     - 31:0, dropped frames on port 0
   * - 0x0B
     - P1_RX_DROP
     - RO
     - 0
     - 31:0, dropped frames on port 1
   * - 0x0C
     - P0_TIMEOUT
     - RO
     - 0
     - 31:0, timed-out exchanges on port 0
   * - 0x0D
     - P1_TIMEOUT
     - RO
     - 0
     - 31:0, timed-out exchanges on port 1
   * - 0x0E
     - P0_PROTO
     - RO
     - 0
     - 31:0, refused XFER_RDYs on port 0
   * - 0x0F
     - P1_PROTO
     - RO
     - 0
     - 31:0, refused XFER_RDYs on port 1
   * - 0x10
     - HOST_REJECT
     - RO
     - 0
     - 31:0, rejected descriptors
   * - 0x11
     - HOST_TLAST
     - RO
     - 0
     - 31:0, accepted commands whose tlast was misplaced

Clearing CTRL.ENABLE stops commands from leaving the command queue, so no
exchange opens apart from those of a command already taken from it, and makes
both parsers drop every received frame. Exchanges that are open then end by
timeout. The host changes S_ID, P0_D_ID and P1_D_ID only while neither port is
active (section 4.3), because each frame header takes the addresses as the
frame is built, and a frame built while they change may carry either value.

4.3 Port activity
-----------------

STATUS bit 3 (port 0) and bit 4 (port 1) read 1 while anything remains on the
port that can still build a frame with the configured addresses. That is the
case while any of the conditions below holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Covers
   * - the port is held (STATUS bit 1 or 2), or its reset is asserted
     - initialization after a core reset, the port's reset and its sweep
   * - an exchange of the port is OPEN
     - every exchange from its open to its FCP_RSP, PROTOCOL, TIMEOUT or
       PORT_RESET end
   * - the port's pending-burst queue holds an entry
     - a queued burst, whether or not its data is in the buffer yet
   * - a burst of the port has started
     - a burst between its frames, waiting for host data or for the MAC,
       until its end has been reported to the sequencer
   * - an FCP_CMND request of the port waits
     - a command taken from the command queue that has not yet opened (for
       both ports, also while a port hold delays it), and the port's
       FCP_CMND until its frame is built
   * - a frame of the port is being built
     - from its header to its last word into the transmit crossing

A frame that has been built and waits in the port's transmit crossing already
carries its addresses and does not count. Both bits read 0 once
initialization has ended with nothing open, and a port's bit reads 0 after
its sweep once nothing of it remains. Each bit follows its own port alone,
apart from a command that has not yet opened, which counts for both.

The bits are live. A read takes their value at one core clock edge after the
last byte of its request and before the first byte of its response. A
condition that ends at a core clock edge no longer counts at the next, so a
read whose request ends on the ring after the port's last activity has ended
reads 0, and a read captured while a condition holds reads 1.

The host changes the addresses as follows.

1. Stop sending descriptors.
2. Take every completion.
3. Read STATUS until bits 3 and 4 both read 0.
4. Write S_ID, P0_D_ID and P1_D_ID.

Every frame of the older exchanges, including the bursts that are still
queued or running after their exchange ended early (section 6), then carries
the old addresses, and every frame of an exchange opened after the writes
carries the new ones. Taking every completion alone is not enough, because
those bursts still build FCP_DATA frames after the command has completed. A
descriptor that is still in the command queue does not count. Its exchanges
open later and take the addresses of that time, the new ones if the host has
written them.

Clearing CTRL.ENABLE in place of steps 1 and 2 also brings both bits to 0
once the open exchanges have ended by timeout and their bursts have been
sent. With TIMEOUT 0 the exchanges never time out, so the host must then
wait for their FCP_RSPs, and a target that never answers keeps the port
active until a port reset.


5 Resets
========

5.1 Core reset alone
--------------------

core_rst_n resets the core and host logic, the registers (counters, CTRL and
the configuration), the core side of every crossing, both sides of the ring
handshake, and the port side of each crossing except the transmit streamer's
open-frame state. While it is asserted, the rules below apply.

* host_cmd_ready and host_wr_tready are low from 3 hif_clk cycles after the
  pin falls, and host_cpl_valid from 5. A descriptor beat or data beat
  taken before then is lost with the reset, and a completion taken before
  then is delivered.
* Every command, data word, exchange and completion held by the engine is lost
  without a completion.
* On each port, a word already offered when the reset reaches the port side
  is held until the MAC takes it. A frame that is still open after that word
  is closed by one end word with eof 1, abort 1 and data 0, held until the
  MAC takes it, also past the end of the reset. After it, tx_valid stays low
  until the reset ends. A port with no open frame keeps tx_valid low.
* rx_ready is low on both ports.
* The ring keeps forwarding packets. A register access in progress either
  completes before the reset reaches it or gets no response, and a request to
  the engine during the reset gets no response.

After release, the engine initializes its contexts for at most 270 core cycles
(254 ns), with STATUS bits 0, 3 and 4 set. The
registers hold their reset values, and the host writes S_ID, P0_D_ID, P1_D_ID
and, where needed, TIMEOUT again.
Descriptors are accepted into the command queue, but no exchange opens and
every received frame is dropped (counted in PP_RX_DROP) until the host sets
CTRL.ENABLE.

The host must set ENABLE only after it knows that no exchange opened before
the reset can still be answered, which means that the old exchanges on both
ports have been terminated. Tags are allocated from tag 0 again, and
generations start again at 0 after the reset, so the first exchange on each
tag carries generation 1. A late FCP_RSP from an old exchange could
otherwise close a new exchange with the same OX_ID as good.

5.2 Port reset alone
--------------------

p0_rst_n or p1_rst_n resets that port's frame builder, receive parser, buffer
read path and both sides of its two crossings. While the reset is asserted and
until the port's sweep has ended, the port is held, and the rules below apply.

* tx_valid is low. A frame that was being sent is cut without an end word,
  and the MAC's transmit path must be reset together with the port.
* rx_ready is low.
* The port's pending bursts and any FCP_CMND not yet sent are lost.
* No command is popped from the command queue, and no exchange opens on
  either port. STATUS bit 1 (port 0) or bit 2 (port 1) is set, and so is
  the port's active bit.
* After the reset is released, every OPEN exchange of the port ends with
  PORT_RESET, and the port's hold on buffer words is released.

Each affected command gets exactly one completion, once its exchange on the
other port has ended. It reports PORT_RESET with the reset port, unless an
earlier failure was reported first. The other port, the host interface, the
registers and the counters are not affected. Frames that the targets send
later for the ended exchanges are stale.

5.3 Ring reset alone
--------------------

ring_rst_n resets the ring interface and both sides of the ring handshake.
While it is asserted, ring_out_valid is low and packets on ring_in are neither
forwarded nor answered. A register access in progress is lost and gets no
response. A write in progress either takes effect whole or not at all. The
register holds its old value or the written value. Register values are kept,
and the engine's traffic is not affected. The ring has no ready, so the ring
master sends no packet that starts earlier than 3 ring_clk cycles after
ring_rst_n rises. One that does may be forwarded in part.

5.4 Minimum lengths and release
-------------------------------

Each reset must be held at its pin for the minimum below, with all clocks
running. The minimum covers the three-stage synchronizer of the slowest clock
that the reset reaches and every handshake that it must clear. The design
derivation is given in *maize_mre specification*, section 4.3.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Basis
   * - core_rst_n
     - 160 ns (16 ring_clk periods)
     - 3 ring_clk cycles of synchronizer and up to 6 of a started register
       access, with margin
   * - p0_rst_n, p1_rst_n
     - 37.7 ns (16 p_clk periods)
     - 3 p_clk cycles of synchronizer, the streamer's output register and
       the MAC handshake, with margin
   * - ring_rst_n
     - 160 ns (16 ring_clk periods)
     - 3 ring_clk cycles of synchronizer and up to 6 of a started register
       access, with margin

After a reset pin rises, the release latencies below apply before the first
transfer that the reset had blocked. Each is counted from the pin's rise and
includes the synchronizer of 3 cycles of the port's clock. The derivation is
given in *maize_mre specification*, section 4.4.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Port
     - Release latency
   * - core_rst_n
     - host_cmd
     - host_cmd_ready rises at the fifth or sixth rising edge of hif_clk
       with valid held, and the beat is taken at the next edge
   * - core_rst_n
     - host_wr
     - host_wr_tready rises only for the stream of an accepted descriptor,
       at most 2 hif_clk cycles after that descriptor's second beat is
       taken (section 2.3)
   * - core_rst_n
     - host_cpl
     - no completion before CTRL.ENABLE is set and the context
       initialization of at most 270 core cycles (254 ns) has ended, since
       every command must first leave the command queue
   * - core_rst_n
     - pP_rx
     - rx_ready can rise at most 270 core cycles and 4 p_clk cycles
       (264 ns) after the pin rises, and frames are taken and dropped
       (counted in PP_RX_DROP) until CTRL.ENABLE is set
   * - p0_rst_n, p1_rst_n
     - pP_rx, pP_tx
     - at most 350 core cycles (329 ns) for the synchronizer, the sweep of 256
       tags and the pipeline, then 3 p_clk cycles (7.1 ns) before rx_ready can
       rise
   * - ring_rst_n
     - ring
     - 3 ring_clk cycles (30 ns)

A transfer offered in the first cycle after a release is taken as soon as the
port's ready rises, and not before.


6 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is given
below, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - FCP_RSP for one command on both ports in the same cycle
     - port 0 counts as first, and its status is reported if both fail
   * - completions of different commands
     - sent in completion order, not descriptor order
   * - host write, port 0 read and port 1 read on one buffer bank
     - round robin in that bank, order free, each requester granted at least
       once in three cycles
   * - two XFER_RDYs for different exchanges on one port
     - queued in arrival order, and the oldest burst whose first frame is in
       the buffer starts first, one burst at a time
   * - FCP_CMND and the frames of an open burst on one port
     - FCP_CMND may be sent between data frames, with a different SEQ_ID
   * - XFER_RDY and FCP_RSP of one exchange on one port
     - handled in the order received
   * - FCP_RSP arriving while its exchange times out
     - the first to reach the exchange ends it, and an FCP_RSP that comes
       second is stale, order free
   * - FCP_RSP while bursts of its exchange are still queued
     - the exchange ends, and the queued bursts are still sent to their end
   * - register write from the ring in the same cycle as a counter increment
     - the write is ignored because counters are read-only, and the
       increment counts
   * - register read in the same cycle as a counter increment
     - the value read includes the increment or not, order free, and no
       increment is lost
   * - descriptor and write data channels
     - independent, a descriptor is accepted without waiting for earlier
       data, and data beats are taken only for accepted descriptors, in
       descriptor order
   * - completion before the command's data has all been streamed
     - the host still sends the whole stream
   * - XFER_RDY while the port's pending-burst queue is full
     - the XFER_RDY waits until a burst ends, and the port's receive path
       backs up behind it
   * - ring request while another is pending
     - taken off the ring, not performed and not answered
   * - STATUS read in the same cycle as one of its bits changes
     - each bit that changes reads its value before or after the change,
       order free, and the other bits read their value
   * - port reset while the command's exchange on the other port is open
     - the other exchange continues, and the command completes when it ends
