Interface
=========

MORAY-FSE is one tile of a concurrent fault simulator. It takes gate events, one 256-bit word a cycle, on its west
edge, evaluates the good machine of each gate, carries the lists of faulty machines that differ from it, and sends
256-bit result words out of its east edge. The tile has one clock, ``clk``, and one reset, ``rst_n``. Inside it, the
top level holds receive, the configuration registers, the observe table and result assembly. The front end
(``fse_front``) holds the gate directory and evaluates the good machine. Four lanes (``fse_lane``, ``u_lane0`` to
``u_lane3``) each hold the lists of a quarter of the faults.

This note gives what can be seen at the ports of the tile and of both partitions, and in the configuration registers.
Sizes and codes are in the package ``fse_pkg``. The timing budgets of the ports and the cycle counts of the pipeline
and of reset are in the specification.

It describes revision 1 of the tile, which ID bits 15:12 give. Revision 1 adds the DETECTED register (0x24), which
counts the fault reports sent since the last CLEAR or reset. Revision 0 (release 1.0) has no DETECTED, so there a read of
0x24 returns 0 like any unused address, and ID bits 15:12 read 0. Everything else is the same in both revisions.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - The only clock, 1.2 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, synchronous to ``clk``
   * - ``ev_valid``
     - in
     - 1
     - west
     - An event word is offered
   * - ``ev_ready``
     - out
     - 1
     - west
     - The tile takes an event at this edge if ``ev_valid`` is also 1 (driven by a register)
   * - ``ev_data``
     - in
     - 256
     - west
     - Event word
   * - ``res_valid``
     - out
     - 1
     - east
     - A result word is offered
   * - ``res_ready``
     - in
     - 1
     - east
     - The receiver takes the word at this edge (acts in the same cycle)
   * - ``res_data``
     - out
     - 256
     - east
     - Result word
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 24
     - south
     - Scan chain inputs (see Scan chains)
   * - ``scan_out``
     - out
     - 24
     - south
     - Scan chain outputs

The north edge has no signals.

Values and numbers
------------------

Every logic value is two bits.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Value
   * - 0
     - 0
   * - 1
     - 1
   * - 2
     - X (unknown)
   * - 3
     - Empty heap slot, never the value of a machine

A gate number is 11 bits (gates 0 to 2047). A fault number is 16 bits. Its bits 1:0 select the lane that carries the
fault, and bits 15:2 are the lane number (14 bits), the fault's index inside that lane. A list entry in a lane is 16
bits: the lane number in bits 15:2 and the value in bits 1:0.

Event word
----------

Bits 1:0 of ``ev_data`` give the kind of event.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Kind
     - Event
     - Result
   * - 0
     - Gate
     - One gate result, with detection words ahead of it when there are detections
   * - 1
     - Configuration write
     - None
   * - 2
     - Configuration read
     - One configuration read word
   * - 3
     - Start of the next simulated cycle
     - None

Gate event
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - Kind, 0
   * - 12:2
     - Gate number
   * - 23:13
     - Fanin 0 gate number
   * - 34:24
     - Fanin 1 gate number
   * - 45:35
     - Fanin 2 gate number
   * - 56:46
     - Fanin 3 gate number
   * - 72:57
     - Truth table. Bit i is the output for the inputs {in3, in2, in1, in0} = i.
   * - 76:73
     - Used mask. Bit k is 1 when input k is connected.
   * - 80:77
     - Site count
   * - 240:81
     - Eight fault sites of 20 bits. Site j is at bits 81+20j+19 : 81+20j.
   * - 255:241
     - Reserved, ignored

.. list-table:: Fault site
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - Fault number
   * - 18:16
     - Pin: 0 the output, 1 to 4 inputs 0 to 3, 5 to 7 invalid
   * - 19
     - Stuck value

The sites of an event are checked in this order:

- Sites at an index equal to or above the site count are ignored. A count of 9 to 15 is taken as 8 and sets
  STATUS.SITE_ERROR.
- A site with pin 5, 6 or 7 is ignored and sets STATUS.SITE_ERROR.
- Among the remaining sites, two with the same fault number keep the one with the lower index. The other is ignored
  and STATUS.DUP_SITE is set.

The remaining sites are the valid sites of the gate. A site on an input applies whether or not that input's mask bit
is set. Fanin gate numbers of unused inputs are ignored.

Configuration events
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - Kind, 1 for a write, 2 for a read
   * - 9:2
     - Register address
   * - 81:18
     - Write data (64 bits), ignored in a read

Every other bit of a configuration event, and every bit above 1:0 of a cycle start, is ignored.

Gate function
-------------

The tile behaves as if each event were processed to completion, one at a time, in stream order. The pipeline
overlaps events, but no result can show the overlap.

Three-valued evaluation
~~~~~~~~~~~~~~~~~~~~~~~

A gate's output is looked up in its truth table with input k as bit k of the index. When some inputs are X, every
binary completion of those inputs is looked up. The output is 1 if every completion gives 1, 0 if every completion
gives 0, and X otherwise.

Directory and the good machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directory holds, for each gate, a valid bit, the good value and one list locator a lane. Reset and CLEAR make
every gate invalid. For each used input k of a gate event, fanin k is read as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fanin state
     - Good value
     - Lists
   * - Not valid
     - X
     - Empty in every lane, not stale
   * - Valid, with either age flag set (see Simulated cycles)
     - As stored
     - As stored
   * - Valid and stale
     - As stored
     - Taken as empty in every lane. The gate result's stale bit and STATUS.STALE are set.

An unused input (mask bit 0) is not read. Its good value is 0 and its lists are empty. The good value of the gate is
the evaluation of its truth table over the four fanin good values. Sites do not affect the good value.

When the gate has been processed, its directory entry holds its good value and its new list in each lane, and it is
valid.

Faulty machines
~~~~~~~~~~~~~~~

Each lane l works on its own faults alone. Let L0 to L3 be the fanin lists in lane l and S the valid sites whose fault
number has bits 1:0 equal to l.

- Every fault number present in any Lk or in S forms one faulty machine.
- Input k of the machine is the value of its entry in Lk if Lk has one, and otherwise fanin k's good value.
- A site of the machine's fault on input k sets input k to the stuck value. A site on the output sets the machine's
  output to the stuck value after evaluation.
- The machine's output is the evaluation of the truth table over its inputs.
- The machine is dropped when its output equals the good value.
- It is also dropped when its fault was detected at an earlier gate and the bitmap check of this gate reads the
  bitmap word of that fault (see Bitmap check).

The machines that are left, sorted by fault number, are the gate's new list in lane l. Each entry holds the lane
number and the machine's output.

Detection
~~~~~~~~~

An observe gate is one whose bit is set in the OBSERVE registers when its event is received. At an observe gate,
every machine left in the new list whose output and good value are both binary (0 or 1) is a detection. The lane
reports it in a detection word and sets its bit in the lane's detected-fault bitmap. The machine stays in this gate's
list. From the next gate on, a machine of that fault is dropped where the bitmap check reads its word. The host counts
a fault as detected at its first report, and a fault can be reported again at a later observe gate.

Bitmap check
~~~~~~~~~~~~

The bitmap of a lane has one bit a lane number, in four banks (lane number bits 1:0) of 64 words (bits 13:8) of 64
bits (bits 7:2). A gate reads at most one word a bank for each block of its entries, so the rule below decides which
machines are checked. MW is MERGE_WIDTH, 8.

#. Take every entry of L0 to L3 and every site of S in lane l, in ascending order of fault number. A fault that
   appears in several sources takes one position for each. Number the positions from 0.
#. Cut the positions into blocks of MW, block j holding positions MW*j to MW*j+MW-1.
#. A machine sits at the position of the last entry of its fault. Only machines whose output differs from the good
   value take part.
#. For each block and each bank b, look at the machines of the block whose lane number is in bank b. If they all need
   the same word, that word is read. Otherwise the word of the first of them at or after slot p\ :sub:`b` is read,
   counting the slots of the block cyclically from p\ :sub:`b`, where p\ :sub:`b` = (LFSR >> 3b) AND 7.
#. Machines of bank b whose word was read are checked against it. The others are not dropped for detection at this
   gate.

Each lane has a 16-bit Fibonacci LFSR. Its next value is {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}
(taps 16, 14, 13, 11). Reset and CLEAR load 16'hACE1. The LFSR steps once after every block of the lane, for the blocks
of every gate in stream order, so the block j of a gate uses the value after all earlier blocks. A gate with no
positions in a lane has no block there and does not step that lane's LFSR.

A detection at a gate is seen by the bitmap check of every later gate.

Heap space and overflow
~~~~~~~~~~~~~~~~~~~~~~~

Each lane stores its lists in a heap of 256 words of MW entries. Bit 7 of a word address is the parity of the
simulated cycle. A simulated cycle writes its lists into the half of its parity, 128 words, and the lists of the
previous cycle stay readable in the other half. A lane keeps three numbers for the half it writes: the parity P, the
next free word N (0 to 128) and the fill F of the open word (0 when there is none, else the entries used in word N-1).

A new list of n entries is placed by these rules:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Placement
   * - n = 0
     - Takes no space. Locator 0.
   * - 1 <= n <= MW, F > 0 and F + n <= MW
     - Word N-1 from offset F. F becomes F + n.
   * - 1 <= n <= MW otherwise
     - Word N from offset 0 if N < 128. N becomes N + 1 and F becomes n.
   * - n > MW
     - Words N to N+k-1 from offset 0, with k = ceil(n / MW), if N + k <= 128. N becomes N + k and F becomes
       n - MW(k-1), so the last word of a long list is the open word.
   * - Anything else
     - Overflow

On overflow P, N and F keep their values and the list's locator is 0 in the directory, so later readers see an empty
list in that lane. The gate result's overflow bit for that lane and STATUS.OVERFLOW are set. The lane writes the words
of a long list as they fill, so words at N and above may already hold part of a list that then overflows. They are not
allocated, and later lists write over them. A later list that fits is still placed. Other lanes are not affected. A
list never holds more than 1,024 entries, the size of a half.

Simulated cycles and list age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate has two age flags, current and last. A gate event sets its gate's current flag. A cycle start copies every
current flag to last and clears current, flips the parity of every lane's heap (and sets N and F to 0), and adds 1 to
SIM_CYCLE. A fanin that is valid with neither flag set is stale: its list was written before the previous simulated
cycle, and the half it was written in may have been reused.

Both the flags and the parity follow stream order. A gate before a cycle start belongs to the old cycle however late
its list and directory entry are written.

Campaign clear
~~~~~~~~~~~~~~

A write of 1 to CONTROL bit 0 (CLEAR) ends a campaign. Every gate before it in the stream is processed with the old
state and produces its results as usual. Every event after it sees this state:

- Every directory entry is invalid (good value X, empty lists, not stale), and every age flag is clear.
- Every lane's bitmap is clear, its heap parity is 0 with N and F at 0, and its LFSR holds 16'hACE1.
- SIM_CYCLE is 0.

CLEAR leaves the OBSERVE registers and STATUS as they are.

In revision 1, CLEAR also sets DETECTED to 0. That register lives at the assembly, so the clear takes effect there in
stream order: DETECTED counts every detection word of the gates before the CLEAR until the clear, and only those of the
gates after it from then on, however the words of both groups are spread in time.

Result words
------------

Bits 1:0 of ``res_data`` give the type of the word: 0 for gate results, 1 for a detection word, 2 for configuration
read data. Type 3 is never sent. Unused fields are 0.

Gate results word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Type, 0
   * - 3:2
     - Count n of gate results, 1 to 3
   * - 83:4
     - Gate result 0
   * - 163:84
     - Gate result 1, 0 when n < 2
   * - 243:164
     - Gate result 2, 0 when n < 3
   * - 255:244
     - 0

.. list-table:: Gate result (80 bits)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 10:0
     - Gate number
   * - 12:11
     - Good value
   * - 13
     - The gate is an observe gate
   * - 14
     - Stale: a used fanin was stale and its lists were taken as empty
   * - 15
     - 0
   * - 16l+26 : 16l+16
     - Lane l (0 to 3): length of the new list as written, 0 to 1,024, and 0 on overflow
   * - 16l+27
     - Lane l: overflow
   * - 16l+28
     - Lane l: detections of this gate were reported in this lane
   * - 16l+31 : 16l+29
     - 0

Detection word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Type, 1
   * - 3:2
     - Lane
   * - 7:4
     - Count c of faults, 1 to 14
   * - 18:8
     - Gate number
   * - 16j+34 : 16j+19
     - Fault j (full 16-bit fault number) for j < c, 0 for c <= j < 14
   * - 255:243
     - 0

A word carries the detections of one lane at one gate. A lane's detections at a gate are sent in ascending order of
fault number, 14 to a word, so every word but the last of that lane and gate holds 14.

Configuration read word
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Type, 2
   * - 9:2
     - Register address, as in the read event
   * - 81:18
     - Register data
   * - 255:82, 17:10
     - 0

Result order
~~~~~~~~~~~~

- Results leave in the stream order of the events that make them.
- For a gate, the detection words of lane 0 come first, then those of lanes 1, 2 and 3, then the gate result.
- Gate results that follow each other in the result stream may share one word, up to three, in stream order. Which of
  them share a word depends on timing and is free. A gate result is never held back to wait for a later one.

Configuration registers
-----------------------

Registers are 64 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00 to 0x1F
     - OBSERVE0 to OBSERVE31
     - RW
     - Bit i of OBSERVEk marks gate 64k+i as an observe gate. Reset value 0.
   * - 0x20
     - CONTROL
     - W
     - Bit 0: CLEAR (see Campaign clear). Other bits are ignored. Reads 0.
   * - 0x21
     - STATUS
     - R, W1C
     - Sticky flags, reset value 0. Bit 0 STALE, bit 1 OVERFLOW, bit 2 SITE_ERROR, bit 3 DUP_SITE. A write clears
       the flags whose data bit is 1. Bits 63:4 read 0.
   * - 0x22
     - SIM_CYCLE
     - R
     - Bits 31:0: cycle starts since reset or the last CLEAR, wrapping at 2\ :sup:`32`. Bits 63:32 read 0.
   * - 0x23
     - ID
     - R
     - 0x4653_0000_0000_1408: MERGE_WIDTH (8) in bits 7:0, lanes (4) in bits 11:8, the revision (1) in bits 15:12,
       0x4653 in bits 63:48. Revision 0 reads 0x4653_0000_0000_0408.
   * - 0x24
     - DETECTED
     - R
     - Bits 31:0: the sum of the counts c of the detection words of every gate after the last CLEAR or reset and
       before the read, wrapping at 2\ :sup:`32`. A fault reported again at a later observe gate counts again. Bits
       63:32 read 0. Reset value 0. Revision 1 only.
   * - others
     -
     -
     - Writes are ignored and reads return 0. Writes to SIM_CYCLE, ID and DETECTED are ignored.

Every access takes effect in stream order, and each register is accessed where its state lives:

- OBSERVE, CONTROL, SIM_CYCLE and ID act at the receive stage. A read sees every earlier write, cycle start and CLEAR.
  A gate takes its observe bit when it is received.
- STATUS is set by gate results as they are assembled, so a read or a write of STATUS acts at the assembly. A read
  shows the flags of every earlier gate and of no later one. A write clears flags set by earlier gates only.
- DETECTED counts detection words as they are assembled, so it acts at the assembly too. A read shows the detections
  of every earlier gate and of no later one, and CLEAR sets it to 0 for the gates after the CLEAR only. The count
  follows the result stream: since the last CLEAR or reset, it equals the sum of c over the detection words that
  come before the read's word on ``res_data``.

Flow control
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Rule
   * - West
     - An event is taken at a rising edge where ``ev_valid`` and ``ev_ready`` are both 1. ``ev_ready`` is a register
       output. ``ev_data`` need not be held after the transfer. ``ev_ready`` falls whenever the tile cannot take
       more events, for example while the result queue is full or a gate waits for a fanin.
   * - East
     - A word is taken at a rising edge where ``res_valid`` and ``res_ready`` are both 1. Once ``res_valid`` is 1, it
       stays 1 and ``res_data`` stays constant until the word is taken. ``res_ready`` acts in the same cycle, so a word
       can be taken every cycle.

Back-pressure on the east edge never loses or repeats a word. It stops the tile, and in turn ``ev_ready`` falls.

Reset
-----

``rst_n`` resets the whole tile. There is one clock domain, so no part of the tile is reset alone.

- At the first rising edge that samples ``rst_n`` low, ``ev_ready`` is 0 after that edge. An event taken at that
  same edge is discarded.
- Every event and result in flight is discarded. Results already on the east port before the reset reaches the
  assembly may still be sent. They belong to the events before the reset and form a prefix of their results.
- A low pulse of one cycle resets every unit. The internal reset is stretched, so every unit is in reset at the same
  time for several cycles.
- ``res_valid`` is 0 while the assembly is in reset.
- After reset the directory is invalid, the age flags are clear, the OBSERVE registers, STATUS, SIM_CYCLE and
  DETECTED are 0, each lane's heap has parity 0 with N and F at 0, and each LFSR holds 16'hACE1.
- Each lane then clears its bitmap. ``ev_ready`` rises once every unit is out of reset and every bitmap is clear. An
  event offered from the first cycle after ``rst_n`` rises waits for it.

While ``scan_en`` is 1 every flop shifts and ``rst_n`` has no effect. A functional run after a scan load starts with a
reset. The cycle counts of the reset sequence are in the specification, section Reset.

Partition ports
---------------

Every port of a partition is registered inside it: an input goes straight into a flip-flop and an output comes straight
from one. Both partitions have these ports:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - The top's stretched reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, driven by 0 in the RTL and connected when the chains are stitched in the layout

Locator
~~~~~~~

A locator (22 bits) points to a list in one lane's heap.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 7:0
     - Word address, bit 7 the parity of the half
   * - 10:8
     - Start offset in the word
   * - 21:11
     - Entry count, 0 for an empty list (then the other fields are 0)

A list of count n starts at entry offset of the word and runs through consecutive entries and words.

Command kinds
~~~~~~~~~~~~~

The ``in_kind`` and ``cmd_kind`` fields use their own codes, not those of the event word.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - CMD_GATE
     - A gate
   * - 1
     - CMD_CYCLE
     - A cycle start
   * - 2
     - CMD_CLEAR
     - A campaign clear

Front end
~~~~~~~~~

.. list-table:: ``fse_front``
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - A beat from receive
   * - ``in_kind``
     - in
     - 2
     - Command kind. A beat of kind 3 is taken and dropped.
   * - ``in_event``
     - in
     - 241
     - Event word bits 240:0 (the gate fields)
   * - ``in_observe``
     - in
     - 1
     - The gate is an observe gate
   * - ``in_ready``
     - out
     - 1
     - Ready of the ``in_`` link
   * - ``cmd_valid``
     - out
     - 1
     - A command beat to every lane
   * - ``cmd_kind``
     - out
     - 2
     - Command kind
   * - ``cmd_gate``
     - out
     - 11
     - Gate number
   * - ``cmd_good``
     - out
     - 2
     - Good value of the gate
   * - ``cmd_fanin_good``
     - out
     - 8
     - Good value of fanin k in bits 2k+1:2k (0 for an unused input)
   * - ``cmd_fanin_stale``
     - out
     - 4
     - Bit k: fanin k was stale, so its lists are taken as empty
   * - ``cmd_truth``
     - out
     - 16
     - Truth table
   * - ``cmd_observe``
     - out
     - 1
     - Observe gate
   * - ``cmd_site_valid``
     - out
     - 8
     - Bit j: sorted site j is valid
   * - ``cmd_sites``
     - out
     - 160
     - The sites sorted by fault number, valid ones first, 20 bits each as in the event word, site j at bits
       20j+19:20j
   * - ``cmd_loc``
     - out
     - 352
     - Lane l fanin k locator at bits 22(4l+k)+21 : 22(4l+k). Count 0 for an unused, invalid or stale fanin.
   * - ``cmd_status``
     - out
     - 2
     - Bit 0 SITE_ERROR, bit 1 DUP_SITE for this gate
   * - ``wb_ready``
     - in
     - 4
     - Bit l: ready of lane l's command link
   * - ``wb_valid``
     - in
     - 4
     - Bit l: lane l returns a locator. Each lane answers its gate commands in command order.
   * - ``wb_loc``
     - in
     - 88
     - Lane l's locator at bits 22l+21 : 22l

The fields of a command beat other than ``cmd_kind`` are defined for CMD_GATE only. Among the command outputs only
``cmd_valid`` is reset, and the other fields are unknown until the first beat and keep their values between beats.
The front end never sends kind 3.

Lane
~~~~

.. list-table:: ``fse_lane``
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lane_id``
     - in
     - 2
     - Lane number, tied at the top
   * - ``cmd_valid``, ``cmd_kind``, ``cmd_gate``, ``cmd_good``, ``cmd_fanin_good``, ``cmd_fanin_stale``,
       ``cmd_truth``, ``cmd_observe``, ``cmd_site_valid``, ``cmd_sites``, ``cmd_status``
     - in
     - as in ``fse_front``
     - The common fields of the command, as the front end sends them
   * - ``cmd_loc``
     - in
     - 88
     - This lane's four fanin locators, fanin k at bits 22k+21 : 22k
   * - ``cmd_det_ready``
     - in
     - 1
     - Ready of this lane's detection queue in the top
   * - ``rsp_ready``
     - out
     - 1
     - Ready of the lane's command link. 0 in reset and until the bitmap clear after reset is done.
   * - ``rsp_valid``
     - out
     - 1
     - A response. There is one for each gate command, in command order, and none for other commands.
   * - ``rsp_gate``
     - out
     - 11
     - Gate number
   * - ``rsp_good``
     - out
     - 2
     - Good value
   * - ``rsp_observe``
     - out
     - 1
     - Observe gate
   * - ``rsp_stale``
     - out
     - 1
     - A used fanin was stale: the OR of the gate's four ``cmd_fanin_stale`` bits
   * - ``rsp_status``
     - out
     - 2
     - ``cmd_status`` of this gate
   * - ``rsp_loc``
     - out
     - 22
     - Locator of the new list (count = list length). The whole locator is 0 for an empty list and on overflow.
   * - ``rsp_overflow``
     - out
     - 1
     - The new list did not fit in the half
   * - ``rsp_det_any``
     - out
     - 1
     - This gate had detection beats in this lane
   * - ``rsp_det_valid``
     - out
     - 1
     - A detection beat
   * - ``rsp_det_count``
     - out
     - 4
     - 1 to MW detections in this beat, in slots 0 to count-1. A beat carries the detections of one merged block, and
       a gate has one beat for each of its blocks with detections.
   * - ``rsp_det_fault``
     - out
     - 112
     - MW lane numbers of 14 bits, slot s at bits 14s+13 : 14s, in ascending order across the beats of a gate
   * - ``rsp_det_last``
     - out
     - 1
     - Last detection beat of this gate

Every detection beat of a gate leaves no later than the gate's ``rsp_valid`` and before any beat of a later gate.
Among the response outputs only ``rsp_ready``, ``rsp_valid`` and ``rsp_det_valid`` are reset. A lane ignores a command
of kind 3.

Links between partitions
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Link
     - From, to
     - Flow control
   * - ``in_``
     - Receive to the front end
     - ``in_ready``
   * - ``cmd_``
     - Front end to all four lanes, the common fields to every lane and ``cmd_loc`` bits 88l+87 : 88l to lane l
     - Lane l's ``rsp_ready`` drives the front end's ``wb_ready[l]``. A command goes to every lane at once, so the
       front end sends only while all four are ready.
   * - ``rsp_`` to ``wb_``
     - Lane l's ``rsp_valid`` and ``rsp_loc`` to the front end's ``wb_valid[l]`` and ``wb_loc``
     - None. The front end keeps a place for every gate it has sent.
   * - ``rsp_`` to the assembly
     - Every lane's ``rsp_`` ports to the assembly
     - None for responses. Receive takes an event only while the result queue has room for its result.
   * - ``rsp_det_``
     - Lane l to its detection queue
     - ``cmd_det_ready``. A full queue stops only that lane.

Where a link has a ready, it is registered at both ends. A sender may send a beat in any cycle in which its registered
copy of the receiver's ready is 1. A receiver lowers its ready while it still has room for LINK_SLACK = 6 more beats.

Scan chains
~~~~~~~~~~~

Each level has four chains. At the tile's south edge, ``scan_in[3:0]`` and ``scan_out[3:0]`` carry the top's chains,
bits 7:4 the front end's, and bits 4l+11 : 4l+8 those of lane l.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that their order is
free. Only throughput depends on these outcomes, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Directory bank (gate number bits 1:0)
     - Two or more used fanins of one gate in one bank
     - A bank reads one gate a cycle, so the gate takes one more cycle for each further fanin in a bank. Fanins with
       the same gate number are read once. Unused inputs are not read.
   * - Directory pair and its two ways
     - A fanin read and a directory write in the same pair and cycle
     - The write goes to the way that the read does not use, and the read returns the entry as it was. With no read
       in the pair the write goes to way 0, over the gate's current copy if that is in way 0. The way table and the
       valid bit take the write one edge after it lands, and a read in that cycle gets the new way forwarded. A read
       and a write of the same gate never meet (see the scoreboard row).
   * - Scoreboard
     - A gate event whose used fanin has a directory write outstanding
     - The event waits, and every event after it waits too. It reads the fanin in the cycle after that write at the
       earliest and sees the new entry. A fanin written by a later event is read as it was, since later events are
       not yet issued.
   * - Scoreboard
     - A gate event whose own gate number is still in flight
     - It does not wait for the earlier event of its own gate, so one gate can be in flight twice. At most 32 gates are
       in flight from issue to directory write, a limit that costs only cycles. The writes of both land in stream
       order, and the later one holds. A gate that reads itself as a fanin waits for its earlier event like any other
       reader and then sees that event's entry.
   * - Heap copy and its two ways
     - A fanin list read and the lane's heap write in the same copy and cycle
     - The write goes to the way that the read does not use, or to way 0 when the copy has no read, and the read
       returns the word as it was. An append fills only free slots, so every list already written reads the same from
       either version of the word. The same list on two fanins is read from two copies.
   * - Heap copy
     - The last word of a new list and the first read of that list
     - The last word lands at most two edges after the lane's response register loads. The first read of the list
       comes through the directory, so it is latched at least seven edges after that response register loads. Every
       read of a list sees all of its words.
   * - Bitmap bank and its pending write
     - A check read, a detection write and a pending write in one bank and cycle
     - The read returns the word before the write, and forwarding from the write port and the pending register adds
       their bits, so a detection is seen by every later gate. The first word that a block's detections need in a
       bank takes the write port, or the pending register when the port is busy. The pending register retires in the
       bank's next cycle without a write. The detection stage stops only when a bank needs a further write while its
       pending register is full. The order in which these writes retire is free, and every bit is set. The bitmap
       clear after reset and CLEAR writes every word while the lane takes no gate.
   * - Configuration write against gates in flight
     - OBSERVE, CONTROL or STATUS written while gates before it are still in the pipeline
     - OBSERVE changes the flag of gates after it only. CLEAR waits in the front end until no gate is in flight
       there, then clears (see Campaign clear). A STATUS write acts at the assembly after every earlier gate's flags
       are set.
   * - Configuration read against gates in flight
     - A read while earlier gates are in the pipeline
     - The read word leaves after every result of earlier events. Its data follows the register rules above.
   * - Simulated-cycle start
     - A cycle start while gates of the previous cycle are in flight
     - The tile does not wait. Those gates write their lists in the old half and their age flags were set when they
       were issued, so a gate of the new cycle that reads them waits only for the scoreboard and sees them as current.
   * - Heap half
     - A list that does not fit in what is left of the half
     - Overflow, with the result visible in the gate result and STATUS (see Heap space and overflow).
   * - Age flags
     - A fanin whose list is older than the previous cycle
     - Stale: good value as stored, lists empty, stale bit and STATUS.STALE set. The fanin's entry is not changed.
   * - Event word
     - More fault sites for one gate than the eight a word holds
     - A count above 8 is taken as 8 and sets STATUS.SITE_ERROR. The host must put at most eight sites in one
       event, and sites for more faults at one gate go into another campaign.
   * - One gate number twice
     - Two events of one gate in one simulated cycle
     - The later event's entry replaces the earlier one. Gates between them read the earlier one. The earlier list
       keeps its heap space until the half is reused.
   * - Detection queue
     - A lane's detection queue full while other lanes run
     - That lane stops until its queue has room. Nothing is lost, and the assembly takes each gate's words in the
       order of Result order.
   * - Lane commands
     - A cycle start or a CLEAR command behind gates in a lane
     - Each lane acts on its commands in command order, so the gates before them finish with the old half, bitmap
       and LFSR.
