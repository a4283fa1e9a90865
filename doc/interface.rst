Sifaka-EVM interface
====================

This is what a user of ``sifaka_evm`` sees at its ports and in its
registers. The behaviour behind it is in the specification (*Sifaka-EVM
specification*). Every number here is the one the testbench checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_a
     - in
     - 1
     -
     - west
     - digitizer plan A clock, 1.000 GHz
   * - clk_b
     - in
     - 1
     -
     - west
     - digitizer plan B clock, 800 MHz
   * - smp_valid
     - in
     - 1
     - clk_core
     - west
     - the digitizer has a sample this cycle
   * - smp_i, smp_q
     - in
     - 12 each
     - clk_core
     - west
     - matched-filtered baseband, two samples per symbol
   * - mrk_frame
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse at the first symbol of every frame while locked,
       the locking frame excepted
   * - mrk_dwell
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse at the first symbol of every dwell but the first
       of a lock
   * - mrk_trigger
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse when a capture triggers
   * - clk_host
     - in
     - 1
     -
     - east
     - host link clock, 500 MHz
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready
     - in, in, in, out
     - 64, 1, 1, 1
     - clk_host
     - east
     - AXI4-Stream ingress (commands)
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - out, out, out, in
     - 64, 1, 1, 1
     - clk_host
     - east
     - AXI4-Stream egress (responses, results, readouts)
   * - clk_scan
     - in
     - 1
     -
     - south
     - scan clock, 100 MHz, in shift and capture only
   * - scan_mode, scan_en
     - in
     - 1 each
     -
     - south
     - test mode and scan enable, 0 in functional use; scan_mode 1 in shift
       and capture, scan_en 1 in shift and 0 for the capture pulse
   * - scan_in, scan_out
     - in, out
     - 8 each
     - clk_scan
     - south
     - scan chains (seven clk_core chains, then one clk_host chain)
   * - rst_clock_n, rst_core_n, rst_host_n
     - in
     - 1 each
     - asynchronous
     - south
     - active-low resets (specification, *Resets*)

clk_core is clk_a in plan A and clk_b in plan B, switched inside the block.
mrk_frame and mrk_dwell are high in core cycle s + 11, where s is the centre
sample of the symbol that they mark and cycle n is the one in which sample n
stands at smp_i and smp_q. The locking frame is frame 0 of the lock's first
dwell, and its first symbol has passed about 90 symbols before the unit
locks, so that frame and that dwell have no pulse.
Every data port has a register at the boundary. The egress follows AXI4-Stream:
m_axis_tvalid never waits for m_axis_tready, and data holds while it is
stalled. s_axis_tready is low only while the host side is in reset; the
ingress never waits for the core.

Ingress commands
----------------

Every command is a packet of one 64-bit word with s_axis_tlast set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - opcode
   * - 55:48
     - tag, returned in the answer
   * - 47:32
     - address
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - answer
   * - 0x01
     - WRITE data to the register at address
     - ACK
   * - 0x02
     - READ the register at address
     - DATA, or ACK with an error status
   * - 0x03
     - PLAN: select plan data[0] (0 = A, 1 = B)
     - ACK, always OK
   * - 0x10
     - CAPTURE_READ: read out the capture buffer
     - a capture packet, or ACK with an error status
   * - 0x11
     - DWELL_LOG_READ: read out the dwell log
     - a dwell-log packet, or ACK with an error status

A packet of more than one word is consumed whole and answered once, at its
last word, with ACK BAD_COMMAND carrying its first word's tag and address. An
unknown opcode gets the same answer. Fields that the table does not name are
ignored: bits 47:1 of PLAN, and bits 47:0 of CAPTURE_READ and
DWELL_LOG_READ. Commands are carried
out in arrival order, and answers from the core leave in that order. An answer
that the host side gives alone (host registers, PLAN, BAD_COMMAND, OVERFLOW,
CORE_DOWN) can overtake them, so a host matches answers by their tags. A queue of eight commands waits for the core side; a
core-bound command that finds the queue full is consumed and answered with
ACK OVERFLOW. While the egress stalls, eight answers wait in the response
queue and two more in the egress register slice. An answer of the host side
that finds those ten places taken is dropped and counted in HOST_STATUS.

Status codes: 0 OK, 1 CORE_DOWN (the core is in reset or has no clock),
2 BAD_COMMAND, 3 BAD_ADDRESS, 4 BUSY, 5 OVERFLOW.

Plan commands never enter the queue. A plan command during a clock switch is
held in a one-deep pending register and applied when the switch is done; a
later plan command replaces a pending one. A PLAN taken while rst_clock_n
holds the plan select in reset is answered ACK OK and has no effect.

Egress packets
--------------

Every egress packet starts with a header word. Packets are never
interleaved, and the order between answers and core packets (results and
readouts) is free: each is sent whole, in the order it becomes ready.

.. list-table::
   :header-rows: 1

   * - type (63:56)
     - packet
     - 55:48
     - 47:32
     - 31:0
     - payload words
   * - 0x81
     - ACK
     - tag
     - address
     - status in 7:0
     - 0
   * - 0x82
     - DATA
     - tag
     - address
     - register value
     - 0
   * - 0x90
     - result
     - 0
     - payload count (4 + rings)
     - frame_seq in 31:16, dwell_id in 15:8, frame_in_dwell in 7:0
     - 4 + rings
   * - 0x91
     - capture
     - tag
     - payload count
     - bit 31 triggered, 9:0 payload index of the trigger word
     - 0 to 1,024
   * - 0x92
     - dwell log
     - tag
     - payload count
     - 0
     - 0 to 256
   * - 0xEE
     - error trailer
     - 0
     - 0
     - 0
     - 0

m_axis_tlast is set on the last word of each packet (on the header when there
is no payload). A packet cut short, by a reset of either side of the result
FIFO or by the core going down while the packet is on its way, ends with the
error trailer. A cut packet never has the length that its header gives. When
only its last payload word is missing, two trailer words close it, the first
without m_axis_tlast and the second with it. Otherwise one trailer word with
m_axis_tlast closes it. A host therefore takes a packet as whole exactly when
the number of payload words up to m_axis_tlast equals the payload count in
its header, and discards the trailer words that end any other. Answers are
single words and are never cut.

After the three resets have been asserted together, power-up among them,
the egress sends a closing run of 1,025 trailer words before any other word,
with m_axis_tlast on the last one only. The block keeps no record of an open
packet across that reset, so the run is one word longer than the longest
payload (1,024 words). A packet that was open at the port, at any of its
words, then runs past its header's count and is cut by the rule above. When
no packet was open, the run stands where a packet would start. A trailer
word never starts a packet, so a host discards a trailer word found at a
packet start together with the words after it, up to and including the one
with m_axis_tlast. For example, a dwell-log readout of 20 records cut after
its header and first record (2 words of 21) is followed by 1,025 trailer
words, so the host counts 1,026 payload words against 20 and discards the
packet, and the first answer after the run starts a new packet. Commands are
taken during the run and their answers wait behind it in the response
queue. The egress register slice holds run words meanwhile, so an answer of
the host side that finds the queue's eight places taken is dropped as
above. With m_axis_tready high the run takes 1,025 clk_host cycles.

Result packet
-------------

One result packet follows each reduced frame of a running schedule.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 63:59, 58:54, 53:51
     - beam, hop-schedule entry, modulation code of the beam as written
       (the reserved code 7 reads 7)
   * - 0
     - 50
     - the reduction entered the waiting reference set; 0 for a reduction
       that ends after its lock has ended (by CTRL.run = 0 or a loss of
       frame lock) and for the frame cut by that end
   * - 0
     - 31:0
     - number of data symbols added
   * - 1
     - 47:0
     - sum of err_pow (error power against the ideal points, 1.0 = 2^20)
   * - 2
     - 47:0
     - sum of the ideal ring powers of the decided points, in the scale of
       word 1 (1.0 = 2^20)
   * - 3
     - 15:0
     - EVM, rms, as a 16-bit fraction (65536 = 100%)
   * - 4 + i
     - 63:48
     - ring i: mean power P_meas (1.0 = 1024), AM/AM
   * - 4 + i
     - 47:32
     - ring i: mean phase offset from the ideal, signed binary angle
       (65536 to the turn), AM/PM
   * - 4 + i
     - 31:0
     - ring i: number of symbols

Unused bits are 0. A ring with no symbols reports 0 power and 0 offset.

The frame in progress when a lock ends, by a loss of frame lock or by
CTRL.run = 0, stays in the statistics bank. It is reduced at the next lock's
first data symbol, and its result, with its own frame ids, is sent then,
ahead of the new lock's results.

Capture packet
--------------

Each payload word holds two equalized symbols, the earlier one in the low
half: I in 15:0 and Q in 31:16, then I in 47:32 and Q in 63:48, each
sign-extended from 14 bits. The low half holds an even frame position (frame
starts, pilot blocks and data all start at even positions) and the high half
the following odd one; a symbol at an odd position right after arm is not
written. Outside lock the pairs follow the symbol strobe. The payload holds the
words written since the last arm, at most 1,024, oldest first.

Dwell log
---------

One 64-bit record is written at the end of each dwell.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - beam
   * - 58:54
     - hop-schedule entry
   * - 53
     - superframe marker confirmed
   * - 52
     - dwell ended by loss of lock or by CTRL.run = 0
   * - 51:44
     - frames of the dwell whose SOF was found, the locking frame included,
       modulo 256 (a 256-frame dwell with every SOF found records 0)
   * - 43:36
     - dwell_id
   * - 35
     - carrier locked at the dwell's end: pilot lock (STATUS bit 2) in the
       cycle in which the record is made, the cycle in which the acquisition
       unit sees the dwell end (not the later write into the bank)
   * - 34
     - carrier lock lost in the dwell: pilot lock fell from 1 to 0 at least
       once from the dwell's first cycle to the cycle in which the record is
       made, both included
   * - 31:0
     - SYMBOL_COUNT at the dwell's first symbol

Bits 33:32 are 0. The specification defines the record's cycle and the
dwell's first cycle for each way a dwell ends (*Acquisition (u_acq)*, carrier
lock in the dwell log). A record that finds the holding register full during a
readout is lost whole, and one that waits there keeps its own dwell's bits.

The payload of a dwell-log packet holds the records written since reset, at
most 256, oldest first.

Configuration registers
-----------------------

Registers are 32 bits at byte addresses. Addresses below 0x8000 are in the
core and are reached over the clock crossing; 0x8000 and up are on the host
side and answer while the core is down. Unlisted bits read 0 and ignore
writes. A READ or WRITE to an unlisted address, or a WRITE to a read-only
register, is answered with ACK BAD_ADDRESS.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x51FA0100
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0x00000002
     - 0 run, 1 dd_enable, 2 eq_freeze, 3 eq_reset (write 1 to reset the
       taps, reads 0)
   * - 0x0008
     - STATUS
     - RO
     - 0
     - 0 frame lock, 1 schedule running, 2 pilot lock, 3 banks clearing,
       4 capture armed, 5 capture done, 12:8 hop-schedule entry,
       20:16 beam, 31:24 dwell_id
   * - 0x000C
     - SYMBOL_COUNT
     - RO
     - 0
     - symbols handled since the core reset (one per two core cycles)
   * - 0x0010
     - ACQ
     - RW
     - 0x02011014
     - 7:0 ACQ_THRESHOLD, 15:8 MARKER_THRESHOLD, 21:16 SF_ROW0,
       29:24 SF_ROW1
   * - 0x0014
     - LOOP
     - RW
     - 0x000B1204
     - 4:0 KP_SHIFT, 12:8 KI_SHIFT, 20:16 EQ_MU_SHIFT
   * - 0x0018
     - LOCK_THRESHOLD
     - RW
     - 0x00004000
     - 21:0 LOCK_THRESHOLD
   * - 0x001C
     - SCHED_LEN
     - RW
     - 0x00000001
     - 5:0 number of hop-schedule entries, 1 to 32 (0 reads back as 1)
   * - 0x0020
     - CAPTURE_CTRL
     - RW
     - 0
     - 0 arm (write 1, reads 0), 1 force trigger (write 1, reads 0), 3:2
       trigger source
       (0 at arm, 1 next frame, 2 next dwell, 3 force only),
       25:16 POST_COUNT in words
   * - 0x0024
     - CAPTURE_STATUS
     - RO
     - 0
     - 0 armed, 1 triggered, 2 done, 26:16 words written since arm
       (at most 1,024)
   * - 0x0028
     - RESULT_DROPS
     - RO
     - 0
     - result packets dropped for lack of FIFO room
   * - 0x002C
     - DWELL_COUNT
     - RO
     - 0
     - dwell records written since reset
   * - 0x0030
     - FRAME_COUNT
     - RO
     - 0
     - results made since the core reset, whether sent, dropped or taken
       by a reset; a swap that closes no frame does not count
   * - 0x0034
     - SCRATCH
     - RW
     - 0
     - 31:0 any value, for testing the host link
   * - 0x0100 + 4 b
     - BEAM[b], b = 0 to 31
     - RW
     - 0x00100400
     - 2:0 modulation, 15:8 slots S (4 to 255), 20:16 pilot spacing P
       (1 to 16), 24 pilots on
   * - 0x0200 + 4 i
     - SCHED[i], i = 0 to 31
     - RW
     - 0x00000100
     - 4:0 beam, 15:8 frames per dwell (1 to 255)
   * - 0x8000
     - PLAN_STATUS
     - RO
     - 0
     - 0 plan select, 1 plan pending, 2 pending plan, 3 leg A on,
       4 leg B on, 5 switch in progress
   * - 0x8004
     - HOST_STATUS
     - RO
     - 0
     - 15:0 answers dropped for lack of response-queue room,
       31:16 commands answered OVERFLOW; each count stops at 65535

A value outside a field's stated range is stored as written; slots below 4
and a pilot spacing of 0 act as 4 and 16.

Hop schedule
------------

The schedule is a cyclic list of SCHED_LEN entries. Entry i names a beam and
the number of frames of its dwell. The schedule starts when CTRL.run is 1 and
a frame carrying the SF_ROW0 superframe marker is found: that frame is frame
0 of entry 0. From then on each dwell lasts exactly its stated number of
frames, counted by the frame flywheel, so a missed SOF or marker never shifts
the schedule. A frame count of 0 gives a dwell of 256 frames. Every result
names its beam and entry.

Writing CTRL.run = 0 stops the schedule at once: the acquisition returns to
its search and the dwell is logged as ended.

Capture
-------

Writing CAPTURE_CTRL with arm = 1 clears the word count and starts writing
equalized symbols, two a word, one word every four core cycles. The trigger
fires at arm (source 0), at the next frame's first symbol (1, frame position
0), at the next dwell's first symbol (2), or when force trigger is written
(any source). The locking frame and the first dwell of a lock do not count
as a next frame or dwell, so a capture armed before a lock fires at frame 1's
first symbol with source 1, and at the first symbol of the lock's second
dwell with source 2. The trigger word is the word that holds the trigger symbol. The
buffer then takes POST_COUNT more words and stops, keeping the last
1,024 words, so a full buffer holds the trigger word at index 1023 -
POST_COUNT. mrk_trigger pulses once when the trigger fires. CAPTURE_STATUS
shows done from the core cycle in which the last word is written, so done
always comes with the final word count. In the one cycle before it, armed
has already fallen and done is not yet set.

Commands in flight at a reset
-----------------------------

A register command (a WRITE or READ below 0x8000) crosses to clk_core one at
a time. Its *acceptance edge* A is the clk_host edge at which the register
crossing takes it from the command queue and raises its request. The command
and its fields then stay in the crossing's holding registers, which no reset
clears, until the next command is accepted; the core side takes them when its
synchronizer has seen the request, two or three clk_core edges after A. With
the command queue empty and the crossing idle, A is the third clk_host edge
after the edge at which s_axis takes the command's word. The parser judges
the command one edge earlier, at the second edge after that transfer, and
answers it ACK CORE_DOWN itself if it sees the core down then. Host
registers, PLAN and BAD_COMMAND answers never cross and are not covered here.
The readouts (CAPTURE_READ and DWELL_LOG_READ) cross in the same way and are
covered at the end of this section.

Each reset alone, with the other two released and every clock running, gives
the outcomes below. The edge at which a reset *acts* is the first clk_host
edge after its port falls: the reset synchronizers assert at once, and the
crossing's registers take the reset at their next edge. A fall within the
hold time after an edge acts at the edge after it.

.. list-table::
   :header-rows: 1

   * - reset
     - carried out
     - answer
     - free window
   * - rst_host_n
     - no, if the reset acts at or before A: the command is lost with the
       ingress, parser and command queue. Yes, exactly once, if it acts after
       A: the request has then been high for at least one clk_host cycle
       (2.0 ns), longer than clk_core's period in every plan and grade.
     - none leaves the egress after the reset. An answer whose egress
       transfer had not completed when the reset acted is lost, and the
       crossing drops the answer of a command still waiting.
     - rst_host_n falling in the clk_host cycle that ends at A, up to A
       itself (one clk_host cycle): carried out or not. Outside it the
       outcome is fixed.
   * - rst_core_n
     - the register holds its reset value after the reset either way: a
       WRITE carried out before the reset is undone by it, and the core side
       never takes a request from before its reset (it waits for the request
       to fall after its flush).
     - exactly one: ACK CORE_DOWN if rst_core_n falls at or before A; the
       command's own answer (ACK OK or DATA with the value before the reset)
       if it falls after the answer has entered the crossing's answer slot.
     - rst_core_n falling after A and before the answer enters the slot:
       the own answer or ACK CORE_DOWN. The answer enters the slot at the
       fifth clk_host edge after A in plan A, and in plan B at the sixth at
       the base grade and the fifth or sixth at speed grade 2, as clk_host's
       phase falls. It is at most the eighth when each synchronizer on the
       way resolves one edge late, so the window is at most eight clk_host
       cycles from A.
   * - rst_clock_n
     - as for rst_core_n, since it resets the analyzer too: the register
       holds its reset value. clk_core stops while the clock switch is in
       reset, and the plan returns to A.
     - as for rst_core_n.
     - as for rst_core_n.

Within rst_host_n's free window a WRITE has one of the two outcomes and no
other: the register holds either its value from before the command or the
command's value, never a third, and no answer leaves the egress. After
rst_core_n or rst_clock_n the register holds its reset value, and exactly one
answer leaves. No answer to a command accepted before a reset leaves the
egress after it, except that single answer.

The first command after each reset ends:

- rst_host_n: s_axis_tready rises at the third clk_host edge after the port rises.
  The first command taken is carried out and gets its own answer. The
  crossing accepts no command until the core has been seen up for 16
  clk_host cycles after the host reset, by which time the core side has
  finished any command from before the reset, so the answer is never one
  left over from that command.
- rst_core_n: the core reset ends 18 clk_core edges after rst_core_n rises
  (two synchronizer edges and 16 held). The crossing counts the core as up
  when the core-up synchronizer shows the reset ended, at the second
  clk_host edge after it, and the clock monitor sees clk_core running. The
  monitor's divider restarts with the core reset, and once the reset has
  lasted 16 clk_host cycles past the divider's last change the monitor
  reports no clock. It sees the clock again at the third clk_host edge after
  the fourth clk_core edge after the reset ends. A register command that the
  parser judges (at the second clk_host edge after its s_axis transfer) at
  or before the second clk_host edge after the reset ends is answered ACK
  CORE_DOWN. One that the parser judges after the third clk_host edge
  following the fourth clk_core edge is carried out, after a wait of 16
  clk_host cycles at the crossing. Between the two it gets either outcome.
  Each synchronizer that resolves one edge late moves its edge one later.
  The registers hold their reset values until the first WRITE.
- rst_clock_n: plan A runs again once clk_a runs and the switch has turned
  leg A on. clk_core's first edge is the fourth clk_a rising edge after the
  port rises, or the fifth when the release meets a clk_a edge. The analyzer
  then comes up as after rst_core_n. Its core reset ends at the 18th
  clk_core edge, counting that first one, so at the 21st or 22nd clk_a edge
  after the port rises, and the first core-bound command is answered as
  after rst_core_n, with the same window counted from there. PLAN_STATUS reads plan
  A, with no plan pending.

A readout in flight has no answer of its own. Its packet leaves through the
result FIFO, whose reset is the AND of all three resets (specification,
*Resets*):

- rst_host_n acting after A: the core side takes the command, but the
  FIFO's reset aborts the readout or empties what it has written, so no
  packet is sent. If the packet's first words had already left the egress,
  it is closed by the error trailer when the host side comes out of reset.
  Acting at or before A, the command is lost as above.
- rst_core_n or rst_clock_n falling at or before A, or before the crossing
  has handed the command to the core side and seen its acknowledge: ACK
  CORE_DOWN and no packet. Falling later: the packet is sent whole if it has
  ended, closed by the error trailer if it is on its way, and not sent if it
  has not started. The crossing simulation does not sweep readouts.

The host side keeps its record of a packet open at the egress across its own
reset. When the host side comes out of reset, the trailer (two words when
only the last payload word is missing) leaves before any other word. This
holds for rst_host_n alone, with rst_core_n and with rst_clock_n. The three
resets together are also the power-up reset, which starts the egress from an
unknown state, so they clear the record. The closing run of 1,025 trailer
words (*Egress packets*) then leaves before any other word and closes a
packet that was open, wherever the reset fell in it. rst_host_n alone or
with one other reset during the run does not restart it: after the release
the run goes on with the words that had not yet left the port, so the port
gives exactly 1,025. The three together during the run start it again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a WRITE to a beam or schedule entry in use, in the cycle of a dwell
     - the dwell start takes the entry as it was before the write; the new
       value applies from the next dwell that uses the entry
   * - CAPTURE_READ while the capture is armed and not done
     - ACK BUSY, no data
   * - a WRITE that arms the capture during a capture readout
     - ACK BUSY, not armed
   * - DWELL_LOG_READ while a record is written
     - the record waits in a holding register and is written when the readout
       ends; the readout holds the records present when it started
   * - a second readout while one is in progress
     - ACK BUSY
   * - PLAN during a clock switch
     - held as pending and applied when the switch is done; a later PLAN
       replaces it
   * - a core-bound command while the core is in reset or has no clock
     - consumed, ACK CORE_DOWN
   * - the core clock stops while a core packet is on its way
     - the host side sees the core down 16 clk_host cycles after clk_core's
       divided toggle last changed, and the packet ends at once with the
       trailer. With m_axis_tready high the trailer is on the egress 18 to
       21 clk_host cycles after clk_core's last edge, 22 when a synchronizer
       resolves late. The rest of the packet is never sent, even when the
       clock runs again. Host registers and PLAN are answered meanwhile. A
       packet whose header has reached the host side but has not started
       waits and is sent whole once the core is up again. A pause of
       clk_core shorter than about 25 ns, such as a plan switch, cuts no
       packet
   * - core-bound commands waiting in the command queue when the core goes
       down
     - one answer each: the command's own if it was carried out before the
       host side saw the core down, otherwise ACK CORE_DOWN
   * - the core clock stops while a register command crosses
     - ACK CORE_DOWN once the host side sees the core down. The command may
       or may not have been carried out by then, so the host reads the
       register back
   * - a core-bound command after a host reset, while the core has never had
       a clock
     - ACK CORE_DOWN from the parser or the crossing, at most 21 clk_host
       cycles after the command's transfer, so it can follow the answers to
       later commands for the host side
   * - rst_host_n alone while a register command crosses
     - carried out once if the reset acts after the acceptance edge, lost if
       at or before it; no answer after the reset; free only when the port
       falls in the clk_host cycle that ends at the acceptance edge
       (*Commands in flight at a reset*)
   * - rst_core_n alone while a register command crosses
     - one answer, the command's own or ACK CORE_DOWN (free from the
       acceptance edge until the answer enters the answer slot, at most
       eight clk_host cycles); the register holds its reset value
   * - rst_clock_n alone while a register command crosses
     - as for rst_core_n, and the plan returns to A
   * - a reduction ending at a dwell start
     - its result packet is sent, naming its own dwell; it does not become the
       new dwell's ring references
   * - consecutive symbols on one statistics entry
     - the second takes the first's sum by forwarding; both are counted
   * - the last symbol of a frame and the first of the next on one point
     - each goes to its own bank; no forwarding across the swap
   * - results and a readout competing for a full egress FIFO
     - a readout in progress finishes first; a result waits for room for its
       whole packet until the next reduction completes, and is then dropped
       and counted in RESULT_DROPS
   * - answers and core packets ready together
     - either order; each packet is sent whole
