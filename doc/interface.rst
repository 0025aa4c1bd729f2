Interface specification
=======================

Adare-TCF filters 32 ADC channels in four partitions of eight, suppresses baseline samples and sends clusters of filtered samples over a 32-bit valid/ready stream. This document specifies what is seen at the ports and registers of the top level ``adare_tcf`` and of the hardened partition ``tcf_partition``. A bench can be written from it alone. Unless stated otherwise, numbers are decimal, signed values are two's complement, and "cycle" means a ``core_clk`` cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 7.272 ns (137.5 MHz)
     - partitions, zero suppression, cluster packer, FIFO write side, register bridge core side
   * - ``apb_clk``
     - 50 ns (20 MHz)
     - APB slave, register bridge APB side
   * - ``link_clk``
     - 12.5 ns (80 MHz)
     - FIFO read side, stream output

The three clocks are asynchronous to one another and run during reset. Each domain has an active-low reset pin, asserted asynchronously and released through a two-flop synchronizer in its domain, so the logic leaves reset two or three of its own clock cycles after the pin rises. The partitions, and the top's zero-suppression and packer columns above them, release ``core_rst_n`` once more through their own synchronizers and leave reset two ``core_clk`` cycles after the top's central core logic, four or five cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n``
     - 200 ns
     - every register of the core domain, including all configuration registers of the top and the partitions, both FIFO pointers (through the link domain, see below) and the bridge's core side
   * - ``apb_rst_n``
     - 200 ns
     - the APB slave and the bridge's APB side
   * - ``link_rst_n``
     - 50 ns
     - the FIFO read side and the stream output, and through the core domain both FIFO pointers and the open clusters

The minimum lengths cover four cycles of the slowest clock that must see each reset: the APB domain sees ``core_rst_n``, and the core domain sees ``link_rst_n``. SRAM contents are not reset.

The top's logic in each domain lies below a root clock gate that stops it when the domain has no work (see Idle behaviour). Every reset synchronizer is clocked from a branch that no gate stops, and each root gate is open while its domain's reset, or a copy of another domain's reset that the domain sees, is asserted, and for five ``core_clk``, three ``link_clk`` or three ``apb_clk`` edges after the last of them is released. The outcomes and cycle counts below therefore hold whatever the gates were doing when a reset arrived.

A reset of one domain alone has these outcomes.

- ``core_rst_n`` alone: the filter state, coefficients, windows and all registers return to their reset values and acquisition stops (``RUN`` = 0). The FIFO is emptied, and then holds only the restart word. ``link_valid`` is low from at most three ``link_clk`` cycles after ``core_rst_n`` falls until the restart word, written in the second ``core_clk`` cycle after the write side leaves reset, has crossed to the link side. A word that ``link_valid`` presents before it falls can still move at the pins and then counts as sent. The APB side sees the core reset two ``apb_clk`` edges after the pin falls. An APB access whose bridge handshake is under way when ``core_rst_n`` falls ends with ``apb_pslverr`` = 1, unless ``apb_pready`` rises within two ``apb_clk`` cycles of the fall, and an access that starts while the APB side sees the core reset ends the same way. A read that completes without an error returns the register's value from before the reset. Whether a write that ends with an error reached its register before the reset does not matter, because the reset restores the register. Frames that arrive in the cycles after ``core_rst_n`` rises are ignored, because ``RUN`` is 0.
- ``apb_rst_n`` alone: the APB transfer in progress is abandoned. The core side finishes an access that it has already started, so an interrupted write takes effect exactly once or not at all, and an access is never repeated. No other core-domain register changes, and frames and the stream go on. An access set up in the first ``apb_clk`` cycle after ``apb_rst_n`` rises, or later, completes normally. Its ``apb_pready`` waits until the APB side has left reset and the core side has dropped the acknowledge of an interrupted access.
- ``link_rst_n`` alone: ``link_valid`` falls within one ``link_clk`` cycle of the pin and stays low. Both FIFO pointers are cleared, and the write side is held in reset until the core domain has seen the link reset and the link side has left it. The write side leaves reset at the second ``core_clk`` edge after the link side. Every open cluster is dropped and counted once in its channel's drop counter. The packer sees the hold from the third or fourth ``core_clk`` edge after the write side enters reset until three edges after it leaves, and admits no cluster in that time. The FIFO's contents are discarded, and complete clusters that were still in it are not counted. Words of an open cluster that left before the reset cannot be recalled. The restart word that follows tells the receiver to discard the unfinished cluster, as after a core reset. Apart from these resets and a stop (see Zero suppression and clusters), the stream never carries a partial cluster. The register bridge does not see the link reset, so an APB access in progress completes normally, and frames go on. A frame in the first cycle after ``link_rst_n`` rises is processed, and its new clusters are admitted only once the packer no longer sees the hold.

No port accepts a transfer while the logic behind it is in reset. ``adc_valid`` is ignored while the core domain is in reset. ``link_ready`` is ignored while ``link_valid`` is low. APB accesses during the APB reset are not answered (``apb_pready`` = 0), and during a core reset they end with ``apb_pslverr``.

An APB access that starts in the first cycles after ``core_rst_n`` rises either completes normally and takes effect once, or ends with ``apb_pslverr`` and has no effect. Software retries an access that ended with an error.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``adc_data[319:0]``
     - in
     - ``core_clk``
     - channel c (0 to 31) in bits 10c+9 to 10c, unsigned 10-bit code
   * - ``adc_valid[3:0]``
     - in
     - ``core_clk``
     - bit g marks a frame of channels 8g to 8g+7, one cycle high
   * - ``apb_*``
     - 
     - ``apb_clk``
     - APB3 slave, 12-bit byte address, 32-bit data, ``apb_pready`` wait states, ``apb_pslverr``
   * - ``link_data[31:0]``, ``link_valid``
     - out
     - ``link_clk``
     - stream words, registered
   * - ``link_ready``
     - in
     - ``link_clk``
     - a word moves at a rising edge where ``link_valid`` and ``link_ready`` are both 1
   * - ``scan_mode``, ``scan_en``
     - in
     - 
     - 0 in mission mode
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - in, out
     - 
     - scan chains (chains 8p to 8p+7 belong to partition p, 32 to 36 to the top's core domain, 37 to the APB domain, 38 to the link domain)

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock and the reset synchronized by the top. The partition synchronizes the release again and leaves reset two cycles after ``core_rst_n`` rises, so ``cfg_req`` and ``adc_valid`` are first taken at the third rising edge of ``core_clk`` after it. A request at an earlier edge is ignored and never answered.
   * - ``adc_data[79:0]``, ``adc_valid``
     - in
     - channel c (0 to 7) in bits 10c+9 to 10c
   * - ``filt_data[127:0]``, ``filt_valid``
     - out
     - filtered sample of channel c in bits 16c+15 to 16c, signed 16-bit, all eight released together with a one-cycle ``filt_valid``
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
     - in
     - register request from the top
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - register response
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan

The ``cfg_`` bus carries one access at a time. The top raises ``cfg_req`` for one cycle with ``cfg_write``, ``cfg_addr`` (byte address, bits 1:0 zero) and ``cfg_wdata``, and holds those three until the answer. The partition answers with ``cfg_ack`` high for exactly one cycle, at least one cycle after the request, with ``cfg_err`` and, for a read, ``cfg_rdata`` valid in that cycle. A register access is answered in the fourth cycle after ``cfg_req``, also when the request finds the partition's clock stopped (see Idle behaviour). A snapshot access is answered after the macro access has completed. A write takes effect at the clock edge that ends the second cycle after ``cfg_req``.

Acquisition and frames
----------------------

A partition accepts a frame in the cycle in which ``adc_valid`` is 1, provided that ``RUN`` = 1 and at least 28 cycles have passed since the previous accepted frame. ``RUN`` and the 28-cycle spacing are judged in the cycle in which ``adc_valid`` is 1, and a coefficient replacement takes place at the second edge after that cycle. A frame that arrives fewer than 28 cycles after the previous accepted one is dropped and counted in ``OVERRUN``. With ``RUN`` = 0, ``adc_valid`` is ignored and not counted. Frames may be further apart than 28 cycles without limit.

The top expects the four ``adc_valid`` bits in the same cycle. It processes a frame when partition 0 delivers one, and takes partition p's samples only when its ``filt_valid`` is high in the same cycle as partition 0's. A ``filt_valid`` of partition 1 to 3 that does not coincide with partition 0's is counted in ``MISALIGN`` and its samples are ignored. In a processed frame without partition p's ``filt_valid``, each of p's channels takes the sample value 0 and is not above, whatever its threshold; the 0 can serve as a pre-sample.

Filter
------

For channel c of a partition and accepted frame number m:

- Pedestal: x1(m) = ``adc`` − ``PEDESTAL[c]``, an 11-bit signed value from −1023 to 1023, sign-extended to 16 bits.
- Section k (1 to 3), with x2 = y1 and x3 = y2:

  - h_k(m) = (p_k · y_k(m−1) − z_k · x_k(m−1) + 2^14) >> 15, with an arithmetic shift, kept at 18 bits and never saturated,
  - y_k(m) = sat16(x_k(m) + h_k(m)), saturated to −32768 to 32767.

- The output sample is y3(m).

Coefficients p_k and z_k are signed 16-bit values with 15 fraction bits (Q1.15). Any value can be written. The adaptation keeps its results between 0 and ``COEF_MAX`` = 32704 (0.99805), which leaves a margin of 64 LSB below 1.0. The state x_k(m−1), y_k(m−1) and the history terms are zero after reset and are kept across stops, so the first sample after a restart uses the state of the last sample before the stop. With the reset coefficients (all zero) the filter passes x1 unchanged.

The filtered frame leaves the partition with ``filt_valid`` high exactly 7 cycles after the cycle in which ``adc_valid`` was high, for every channel and every frame. The history terms of frame m+1 are computed during frame m, so frames must be at least 28 cycles apart.

Coefficient sets
~~~~~~~~~~~~~~~~

Each channel-section has an active set (p, z), used by the filter, and a pending set. Writing 1 to bit c of ``SWAP_REQ`` requests that channel c's pending set of all three sections replaces its active set. The replacement takes place at the edge that accepts the next frame, which is the second clock edge after the cycle in which ``adc_valid`` is high. If that frame is m, its output y(m) still uses the old set, and y(m+1) is the first output whose history term uses the new set. The request bit clears at that edge, unless a new request for the same channel takes effect at the same edge, in which case the bit stays set for the next frame.

A replacement never splits a set. The adaptation's load reads a channel's six words from its active set, and its store writes them into its pending set, at six consecutive edges (see Adaptation). If the edge that accepts a frame is one of the first five edges of a load of channel c, or one of the last five edges of a store into channel c, channel c's replacement waits for the next accepted frame, and its ``SWAP_REQ`` bit stays set until then. A lane therefore always loads a whole set, and the filter always takes a whole set.

The replacement copies the pending value from before the accepting edge. A ``PENDING`` or ``SWAP_REQ`` write is therefore part of a replacement only if its ``cfg_req`` is at least two cycles before the cycle in which ``adc_valid`` is high. Writes to ``PENDING`` are refused with an error while ``PASS_BUSY`` = 1, so a write never meets the adaptation's transfer into the pending set.

Pulse detector and snapshot banks
---------------------------------

Each partition has two snapshot banks, A and B. A bank is two 256 x 64 single-port macros: group 0 (A0, B0) holds channels 0 to 3 and group 1 (A1, B1) channels 4 to 7. Word a of a macro holds one sample of four channels, channel 4g+j in bits 16j+15 to 16j, as x1 sign-extended to 16 bits. At any time one bank is the write bank and the other is the replay bank.

For each accepted frame m, x1(m) of channel c is written at address m mod 256 of the write bank, unless channel c's field is frozen. The frame number m counts accepted frames from reset, modulo 256. The first accepted frame after reset is frame 0, written at word 0.

The detector of channel c works on x1 and the threshold ``DET_THRESH`` (signed 11 bits):

- A rising edge at frame m is x1(m) > ``DET_THRESH`` with x1(m−1) ≤ ``DET_THRESH``. The previous sample x1(m−1) is 0 after reset. At a rising edge at frame m the quiet count is m − m0, where m0 is the frame of the channel's previous rising edge, or m + 1 if it has had none since reset, saturating at 255. Both the previous sample and the quiet count are kept across a stop and count accepted frames only.
- The bank count is the number of frames written to the write bank since it became the write bank, this frame included, saturating at 256.
- A rising edge opens a window when the quiet count is at least 32 and the bank count is at least 17. The window is the 256 samples from frame m−16 to frame m+239, and its start address is (m−16) mod 256.
- A rising edge inside an open window closes it. The same edge opens a new window if it meets the rule above. A rising edge at frame m+239 closes the window, which is then not frozen.
- After frame m+239 is written, channel c's field is frozen. It is not written again until the banks swap, and the channel's window is valid.

Acquisition is started only with ``FRAME_BUSY`` = 0. When acquisition starts (a write to ``RUN`` that sets it from 0 to 1), the write bank is treated as newly assigned: every open window is closed, no channel is frozen, and the bank count and the frames counted toward ``SWAP_TIMEOUT`` restart at zero. The replay bank keeps its valid flags and start addresses. A window therefore never joins samples from before and after a stop, and a frozen window is never kept across a stop, in which a snapshot write can have changed it.

A window is therefore valid only when all 256 of its samples were written after its bank became the write bank and after acquisition last started. Data from an earlier window, from before a stop or from power-up is never replayed.

The banks swap roles after a frame has been written when no recalibration is in progress and either every channel is frozen or the write bank has been the write bank for ``SWAP_TIMEOUT`` frames (0 disables the timeout). At the swap the write bank becomes the replay bank with its valid flags and start addresses. The other bank becomes the write bank with no channel frozen and a bank count of zero. If ``ADAPT_EN`` = 1 and at least one channel's window is valid, a recalibration starts.

Adaptation
----------

A recalibration replays the valid windows of the replay bank through shadow cascades, one channel on each adaptation lane. A partition has ``ADAPT_LANES`` lanes (6 in this design), so a recalibration takes two passes over the same replay bank. Pass 0 replays channels 0 to 5 on lanes 0 to 5. Pass 1 starts when pass 0 has stored its results and replays channels 6 and 7 on lanes 4 and 5, which read group 1. A lane whose channel has no valid window stays idle, but both passes always run. ``PASS_BUSY`` is 1 from the start of pass 0 to the end of pass 1, so the banks never swap between the passes, and ``PASS_INDEX`` gives the pass that is running.

The RTL parameter also allows 7 or 8 lanes. With eight lanes one pass covers all channels. With seven lanes pass 1 replays channel 7 on lane 4.

Each pass has three steps:

1. Load: each lane's six coefficients are copied from its channel's active set over a 16-bit path (48 cycles at most).
2. Replay: 256 samples at 24 cycles a sample, 6,144 cycles. ``PASS_CYCLES`` records the replay cycles of the last pass.
3. Store: the results of channels with a valid window and no bound are written into their pending sets over the same 16-bit path (48 cycles at most).

In a lane, sample i (0 to 255) of the window is read from address (start + i) mod 256. The shadow cascade uses the filter's equations with the lane's own coefficients P_k, Z_k, and starts from zero state at i = 0. For i ≥ 48 (the tail region) and e = y3(i) ≠ 0, with s = +1 for e > 0 and −1 for e < 0, all six coefficients are updated from the same sample:

- P_k ← P_k − s · (y_k(i−1) >>> ``LMS_STEP``)
- Z_k ← Z_k + s · (x_k(i−1) >>> ``LMS_STEP``)

where >>> is an arithmetic right shift and y_k(i−1), x_k(i−1) are the regressors of h_k(i). A result below 0 is set to 0 and a result above 32704 is set to 32704, and either case marks the channel as bound for this pass. A result of exactly 0 or exactly 32704 is in range and marks nothing. The updated coefficients are used for sample i+1. Every update clamps all six results, also those that its step leaves unchanged. A coefficient loaded outside 0 to 32704 is stored as loaded only when the pass made no update.

After the store, a bound channel sets its bit in ``BOUND`` and keeps both its active and pending sets. For each channel that was stored, its ``SWAP_REQ`` bit is set when ``AUTO_LOAD`` = 1. ``PASS_COUNT`` increments at the end of every pass, so a recalibration adds 2.

Each pass stores its own channels when it ends. The results of channels 0 to 5 can therefore be read from ``PENDING`` while pass 1 runs, and with ``AUTO_LOAD`` = 1 those channels take their new sets at the first frame accepted after pass 0. Pass 1 loads channels 6 and 7 from their active sets when it starts.

Snapshot access over the register bus
-------------------------------------

Software reads and writes snapshot words through ``SNAP_ADDR``, ``SNAP_WDATA_LO``, ``SNAP_WDATA_HI``, ``SNAP_CMD``, ``SNAP_RDATA_LO`` and ``SNAP_RDATA_HI``. A write to ``SNAP_CMD`` performs one access to the macro and word in ``SNAP_ADDR``: a read when bit 0 is 0, and a write of the fields whose bits are set in ``SNAP_CMD[7:4]`` when bit 0 is 1. A field enable of 1 writes that field (mask polarity: ``A_BM`` = 1 writes the bit). The register answer is given after the access, so a following read of ``SNAP_RDATA_LO`` or ``SNAP_RDATA_HI`` returns the word. Accesses are allowed only while ``RUN`` = 0, ``FRAME_BUSY`` = 0 and ``PASS_BUSY`` = 0. Any other write to ``SNAP_CMD`` ends with an error and no access, so a register access never meets the writer or the lanes on a bank.

The macro behaviour is fixed here, following the guidance on read-during-write modes, byte enables and output registers in the reference document on FPGA memory design pitfalls (sections 1.1, 1.3 and 2.3):

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - read-during-write
     - a macro is never read and written in the same cycle (``A_REN`` and ``A_WEN`` are never both 1, and the banks have exclusive roles), so the read-during-write mode is never used
   * - mask polarity
     - a mask bit of 1 writes the bit; a 4-bit field enable expands to 64 mask bits in the memory wrapper
   * - read latency
     - ``SNAPSHOT_READ_LATENCY`` = 2: the macro access and one capture register, used by every reader
   * - unused pins
     - ``A_DLY`` is tied to 1, the BIST inputs to 0
   * - scan
     - the macro enables are held at 0 while ``scan_mode`` = 1

This access serves the memory tests of the reference discussion of memory test algorithms: address-unique data, walking ones and zeros, per-field mask writes read back, and march sequences.

Partition registers
-------------------

Addresses are byte offsets in the partition's window. An access to an address not listed, a write to a read-only register and a refused access end with an error and change nothing. Reads of unused bits, and of ``SNAP_CMD``, return 0. Where a clear by software and a new event meet in one cycle, the event wins: a bound found in the same cycle as a ``BOUND`` clear stays set, and a frame dropped in the same cycle as an ``OVERRUN`` clear leaves the count at 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``ADAPT_EN``, [2] ``AUTO_LOAD``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``FRAME_BUSY`` (a frame is inside the partition, including the engine's history terms, up to 30 cycles after its ``adc_valid``), [1] ``PASS_BUSY`` (a recalibration is in progress), [2] ``WRITE_BANK`` (0 = A), [3] ``PASS_INDEX``, [15:8] ``FROZEN`` of the write bank, [23:16] ``VALID`` of the replay bank
   * - 0x008
     - ``BOUND``
     - RW1C
     - 0
     - [7:0] channels that reached a bound
   * - 0x00C
     - ``OVERRUN``
     - RO, a write clears
     - 0
     - [15:0] early frames dropped, saturating
   * - 0x010
     - ``DET_THRESH``
     - RW
     - 64
     - [10:0] signed detector threshold
   * - 0x014
     - ``SWAP_TIMEOUT``
     - RW
     - 4096
     - [15:0] frames, 0 disables
   * - 0x018
     - ``LMS_STEP``
     - RW
     - 8
     - [3:0] step shift
   * - 0x01C
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] replay cycles of the last pass
   * - 0x020
     - ``SWAP_REQ``
     - RW1S
     - 0
     - [7:0] pending set replacement requests
   * - 0x024
     - ``PASS_COUNT``
     - RO
     - 0
     - [15:0] passes completed
   * - 0x040 + 4c
     - ``PEDESTAL[c]``
     - RW
     - 0
     - [9:0] pedestal of channel c
   * - 0x080 + 4s
     - ``ACTIVE[s]``
     - RO
     - 0
     - [15:0] p, [31:16] z of channel-section s = 3c + k − 1
   * - 0x100 + 4s
     - ``PENDING[s]``
     - RW
     - 0
     - as ``ACTIVE``, refused while ``PASS_BUSY`` = 1
   * - 0x180
     - ``SNAP_ADDR``
     - RW
     - 0
     - [7:0] word, [9:8] macro (0 A0, 1 A1, 2 B0, 3 B1)
   * - 0x184
     - ``SNAP_WDATA_LO``
     - RW
     - 0
     - bits 31:0 of the word
   * - 0x188
     - ``SNAP_WDATA_HI``
     - RW
     - 0
     - bits 63:32 of the word
   * - 0x18C
     - ``SNAP_CMD``
     - WO
     - 
     - [0] 1 = write, [7:4] field enables
   * - 0x190
     - ``SNAP_RDATA_LO``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x194
     - ``SNAP_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of the last word read

Zero suppression and clusters
-----------------------------

The top numbers its channels 8p + c. For each processed frame f it compares each channel's filtered sample s(f) with that channel's ``ZS_THRESH`` (signed 16 bits). The sample is above when ``ZS_ENABLE`` = 1 and s(f) > ``ZS_THRESH``.

A cluster is a header word followed by 1 to 16 sample words of one channel, the last of which has the last flag set. A restart word marks every clear of the FIFO and every stop that drops a cluster.

.. list-table::
   :header-rows: 1

   * - Word
     - [31]
     - [30:26]
     - [25]
     - [24:16]
     - [15:0]
   * - header
     - 1
     - channel
     - 0
     - 0
     - time stamp: frame number of the cluster's first sample, modulo 65536
   * - sample
     - 0
     - channel
     - last
     - 0
     - filtered sample, signed
   * - restart
     - 1
     - 0
     - 1
     - 0
     - 0

After every clear of the FIFO (the core reset, the link reset, or both), the first word that the write side writes after it leaves reset is the restart word, 0x8200_0000, before any cluster. It is counted in ``FIFO_LEVEL`` until it leaves, like any other word. On a restart word the receiver discards every cluster whose last word it has not received, because the rest of such a cluster was lost with the FIFO's contents or was never sent because acquisition stopped.

The first processed frame after the core reset is frame 0. ``FRAME_COUNT`` reads the number of frames processed, which is the number of the next frame.

A channel opens a cluster at the first frame f at which its sample is above. The cluster begins with up to two pre-samples, s(f−2) and s(f−1), leaving out any frame that was already part of an earlier cluster of the channel, sent or dropped, and any frame before the core reset or before the last start of acquisition. Every following sample belongs to the cluster while it is above, and two post-samples follow the last sample that is above. A sample above during the post-samples continues the cluster. A cluster ends at its last post-sample or at its 16th sample word, whichever comes first. If a cluster ends at its 16th sample word while the channel would continue, a new cluster with its own header and no pre-samples starts at the next frame.

Clusters of different channels run at the same time, so their words interleave. The write side moves one word a cycle into the FIFO, in a window of 28 cycles that begins in the second cycle after the frame's ``filt_valid``. In each frame it writes first one sample word for every open cluster, in channel order, and then the new clusters, in channel order. A new cluster is admitted when its turn comes only if all of these hold, and is otherwise dropped whole and counted in its channel's ``DROP`` counter:

- the cycles left in the window cover its words of this frame (header, pre-samples and first sample),
- the FIFO's free space less the space reserved by open clusters is at least 17 words, and
- the write side is not held in reset by the link domain.

At a cluster's turn the check uses the FIFO level and the reservations as they were registered in the cycle before the turn, which reflect the words written and the clusters admitted up to two cycles before it. A cluster whose turn comes right after another cluster's last word therefore does not yet see that cluster's words given back and can be refused.

The write side enters reset as soon as ``link_rst_n`` or ``core_rst_n`` falls, but the packer sees this through a two-flop synchronizer and one more register in each column, so the third condition takes effect late. New clusters are refused from the cycle after the third or fourth rising edge of ``core_clk`` after the write side enters reset, and are admitted again from the cycle after the third rising edge after it leaves reset. Before the refusals start, clusters can still be admitted, and their words go to the FIFO while it is in reset, which discards them. In those cycles the check sees the FIFO level from before the reset or the cleared level. Which one is free. When the packer sees the hold, every admitted cluster that has not completed is dropped and counted once in ``DROP``. A dropped cluster gives up its remaining cycles of the frame's window from the cycle after the packer sees the hold, and the cycle in which it sees the hold is spent. A cluster that was admitted and completed before the packer saw the hold is lost with the FIFO's contents and is not counted.

The zero suppression and the packer's column logic leave the core reset two cycles after the rest of the core domain, all columns at the same edge. No frame reaches them earlier, because acquisition restarts only after a write to ``RUN``, and the link hold is set throughout that time.

An admitted cluster reserves 17 words, which it gives back as its words are written and at its end. An admitted cluster therefore completes unless a reset or a stop ends it. Outside a reset or a stop the stream never carries a partial cluster, and a stop ends any partial cluster with the restart word. The window rule also bounds the load of later frames. Each open cluster writes one sample word a frame, and new clusters are admitted only in the cycles left after those words, each taking at least two of them, so at most 28 clusters are open at the end of a frame and every open cluster has its slot in the next frame's window. A refused cluster costs one cycle of the window, or nothing when no cycle is left, and a dropped cluster's later samples are not sent. A dropped cluster still runs through the cluster rules, so its frames are not used as pre-samples, and if it reaches its 16th sample its continuation is a new cluster. The continuation of a cluster that ended at its 16th sample word is a new cluster and is admitted by the same rule.

Acquisition stops when ``RUN`` is cleared in every partition. The bridge keeps a copy of each partition's ``RUN``, which changes at the edge that issues the write to the partition, two edges before the partition's own ``RUN``. The packer acts on a stop at the 63rd rising edge of ``core_clk`` after the edge at which the copy of the last running partition falls. By then the stop's last frame has passed the packer. A partition accepts it at the second edge at the latest, it leaves the partition at most 31 cycles after its ADC sample, and the top takes it through its plan cycle and its 28-cycle window by the 62nd edge. At the 63rd edge every admitted cluster that has not completed is dropped, counted once in its channel's ``DROP`` counter (which shows it from the 64th edge on), and its reserved words are given back. If at least one cluster was dropped this way, the restart word is written into the FIFO at the 64th edge, after every word of the stop's frames, and the receiver discards the words of the dropped clusters that were already sent, as after a reset. A cluster that had already been refused simply ends and is not counted again, and a cluster that the link hold has already dropped is not counted a second time. No cluster stays open across a stop.

If ``RUN`` is set again before the 63rd edge, the packer acts in the same way at the first edge after the copy rises. At the specified clock frequencies two writes through the bridge are more than 63 cycles apart, so this occurs only with a slower ``core_clk``.

The first frame processed after a start finds every channel as after a core reset. No cluster or continuation from before the stop goes on, and no frame from before the start is used as a pre-sample, so the first frame after a start has no pre-sample and the second has at most one. The frame number and the ``DROP`` counters carry on across a stop.

The FIFO holds 512 words. The link moves one word every 12.5 ns, 16.3 words per 28-cycle frame. While ``link_ready`` stays high, no cluster is dropped for space or for window cycles if the load meets three conditions: no frame needs more than 28 words; any k consecutive frames need at most 16k + E words, restart words included; and at most N clusters write words in any two consecutive frames, with E + 17N ≤ 480 (specification, Top). An example is a new cluster of 12 samples (13 words, open for ten frames) on one channel in every frame, each channel in turn: every frame needs 13 words, so E = 0 and N = 11.

Stream output
-------------

``link_data`` and ``link_valid`` are registered in the link domain. While ``link_valid`` is 1, ``link_data`` holds its word until a rising edge with ``link_ready`` = 1 moves it. With the FIFO empty, ``link_valid`` is 0. ``link_ready`` may fall at any time, and only a word presented in a cycle where both are high counts as sent. Words leave in the order in which they were written.

The FIFO's write pointer advances one entry per written word and crosses into the link domain in Gray code through a two-flop synchronizer, and the read pointer crosses back the same way. An entry is read only after the write pointer that covers it has crossed, so the two ports never access one address in the same cycle.

Register bridge
---------------

The APB slave takes each access, holds it in a register and passes it to the core domain by a four-phase level handshake: the APB side raises a request, the core side performs the access and raises an acknowledge, the APB side completes the transfer and drops the request, and the core side drops the acknowledge. ``apb_pready`` rises when the acknowledge has been seen. The next access waits until the acknowledge has fallen. After the response is taken, the APB side checks for three more ``apb_clk`` cycles that the acknowledge is still seen and the core is not in reset, so that a core reset which cleared the response just before it was taken ends the access with an error instead of returning corrupted data. The three cycles cover the core reset's two-flop synchronizer, including a first stage that resolves one cycle late.

The command and the answers are registered on their way along the top-level strip. The top registers answer in the fourth cycle after their request, and a partition's answer is registered once before the bridge uses it. The core side therefore raises the acknowledge 9 cycles after the cycle in which it takes the command for a top register, and 10 cycles after for a partition register, whether the partition's clock was running or stopped. At the specified clock periods a register access takes 9 ``apb_clk`` cycles including the setup phase when its setup phase starts two or more cycles after the previous transfer ended, 10 when it starts one cycle after, and 11 when it follows the previous transfer directly, because the APB side first waits for the previous acknowledge to fall. This holds for reads and writes of top and partition registers and for broadcast writes. A ``SNAP_CMD`` write that performs its macro access takes one cycle more (10 to 12); one that the partition refuses takes the time of a register access. An access that the bridge refuses for its address (misaligned, unmapped or a broadcast read) takes one cycle fewer (8 to 10). A synchronizer stage that resolves late can add one cycle. The same holds for an access whose setup phase finds the APB side stopped, because the request is taken at the setup edge on a branch that no gate stops.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x000 to 0x7FF
     - partition p = ``paddr[10:9]``, offset ``paddr[8:0]``
   * - 0x800 to 0x9FF
     - broadcast: a write goes to all four partitions at offset ``paddr[8:0]`` and ends with an error if any partition answers with one; a read ends with an error
   * - 0xC00 to 0xCFF
     - top registers
   * - other
     - error

An access with ``apb_paddr[1:0]`` other than 0 ends with an error. The APB3 port has no ``pprot`` or ``pstrb``.

Top registers
-------------

A write to a read-only register ends with an error. An access to any other address in 0xC00 to 0xCFF ends with an error. Where a clearing write and a new event meet in one cycle, the event is counted after the clear.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0xC00
     - ``TOP_ID``
     - RO
     - 0x54434601
     - identification
   * - 0xC04
     - ``TOP_STATUS``
     - RO
     - 0
     - [0] ``LINK_HOLD`` (write side held by the link reset), [25:16] ``FIFO_LEVEL`` (words written and not yet moved at the link pins, as the write side sees them)
   * - 0xC08
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] processed frames
   * - 0xC0C
     - ``MISALIGN``
     - RO, a write clears
     - 0
     - [15:0] misaligned partition frames, saturating
   * - 0xC10
     - ``ZS_CTRL``
     - RW
     - 0
     - [0] ``ZS_ENABLE``
   * - 0xC40 + 4n
     - ``ZS_THRESH[n]``
     - RW
     - 0x7FFF
     - [15:0] signed threshold of channel n
   * - 0xCC0 + 4w
     - ``DROP[w]``
     - RO, a write clears the word
     - 0
     - channel 4w + j in bits 8j+7 to 8j, dropped clusters, saturating at 255

Requests that meet
------------------

The table lists the places where two requests can meet on one register, memory, FIFO entry or port in the same cycle, with the outcome. Where the order is free, either order can occur and no third result. A register read that meets an event changing that register in the same cycle returns the value from before or after the event, and the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``PENDING`` or ``SWAP_REQ`` write and the edge that accepts a frame
     - The write is part of the replacement only if its ``cfg_req`` is at least two cycles before the cycle in which ``adc_valid`` is high (see Coefficient sets).
   * - ``SWAP_REQ`` write and the replacement of the same channel at one edge
     - The bit stays set for the next frame.
   * - ``SWAP_REQ`` write and a store that sets the same bit with ``AUTO_LOAD`` = 1
     - The bit is set. The order is free.
   * - Replacement of a channel's set and the load from it or the store into it
     - The replacement waits for the next accepted frame if the accepting edge is one of the first five edges of the load or one of the last five edges of the store, and the ``SWAP_REQ`` bit stays set until then (see Coefficient sets).
   * - ``PENDING`` write and a recalibration
     - The write is refused with an error while ``PASS_BUSY`` = 1, so it never meets the store.
   * - ``PENDING`` read and the store of its channel's pass
     - Each 16-bit field is read from before or after the store. The order is free. A read after ``PASS_INDEX`` has changed, or after ``PASS_BUSY`` has fallen, returns the stored results.
   * - ``CTRL`` write and a recalibration in progress
     - Clearing ``RUN``, ``ADAPT_EN`` or ``AUTO_LOAD`` does not stop a recalibration that has started. Both passes run and store. ``AUTO_LOAD`` is read when each pass stores, so a pass sets ``SWAP_REQ`` bits only if ``AUTO_LOAD`` = 1 at its store.
   * - ``CTRL`` write and the bank swap of a frame
     - A write that takes effect while the frame that causes the swap is inside the partition (``FRAME_BUSY`` = 1) meets the swap and the start of a recalibration. Whether a changed ``ADAPT_EN`` acts before them is free.
   * - ``CTRL`` write that sets ``RUN`` and a frame inside the partition
     - Acquisition is started only with ``FRAME_BUSY`` = 0. A start with ``FRAME_BUSY`` = 1 meets the frame's snapshot write, and whether that frame counts toward the newly assigned write bank is free.
   * - ``LMS_STEP`` write and a recalibration in progress
     - The recalibration uses the old or the new step from any sample of either pass on. The order is free, so the step is changed while ``PASS_BUSY`` = 0.
   * - Writes of ``PEDESTAL``, ``DET_THRESH``, ``SWAP_TIMEOUT``, ``ZS_THRESH`` or ``ZS_CTRL`` and a frame in progress
     - A write of a partition register can reach a frame while ``FRAME_BUSY`` = 1 for that frame, and a write of a top register up to the cycle in which the frame's samples are compared. The frame then uses the old or the new value. The order is free.
   * - ``SNAP_CMD`` write and the frame writer, a bank swap or the lanes
     - The access is refused with an error unless ``RUN`` = 0, ``FRAME_BUSY`` = 0 and ``PASS_BUSY`` = 0, so it never meets them on a bank.
   * - Snapshot access and any other register access
     - They cannot meet. The ``cfg_`` bus carries one access at a time, and a snapshot access is answered after the macro access.
   * - Clearing write of ``BOUND`` or ``OVERRUN`` and a new event
     - The event wins.
   * - Clearing write of ``MISALIGN`` or ``DROP`` and a new event
     - The event is counted after the clear.
   * - New cluster and a FIFO whose free space less the reserved words is below 17
     - The cluster is dropped whole and counted in ``DROP``.
   * - New cluster and a reset of one FIFO side
     - Refused and counted from the cycle after the third or fourth ``core_clk`` edge after the write side enters reset until three edges after it leaves. An admitted cluster that has not completed when the packer sees the hold is dropped and counted once. One that completed earlier is not counted, whether its words left or were lost with the FIFO.
   * - FIFO write and FIFO read of one entry
     - They cannot meet. An entry is read only after the write pointer that covers it has crossed.
   * - ``core_rst_n`` and an APB access in its handshake
     - The access ends with ``apb_pslverr`` = 1, unless ``apb_pready`` rises within two ``apb_clk`` cycles of the fall. A read that completes returns the value from before the reset.
   * - ``core_rst_n`` and a FIFO word in flight
     - The word moves at the pins if ``link_valid`` presented it before falling, and is otherwise lost. The restart word follows, and the receiver discards the unfinished cluster.
   * - ``core_rst_n`` and a ``cfg_`` access at a partition
     - An access that the partition has not answered when ``core_rst_n`` falls is never answered. At the top the same pin resets the bridge, so no access is pending when the partition leaves reset.
   * - ``apb_rst_n`` and an APB access
     - The access is abandoned. A write takes effect once or not at all and is never repeated. The next access completes normally.
   * - ``apb_rst_n`` and a FIFO word or frame in flight
     - Neither is affected.
   * - ``link_rst_n`` and an APB access
     - The access completes normally.
   * - ``link_rst_n`` and a FIFO word in flight
     - The word moves at the pins if it was presented before ``link_valid`` fell, and is otherwise lost. Its cluster is dropped and counted under the rule for new clusters above.
   * - A stop and an admitted cluster that has not completed
     - The cluster is dropped and counted once at the 63rd edge after the bridge's copy of ``RUN`` falls, and the restart word follows the stop's last words. A refused cluster ends without a second count.
   * - A stop and the link hold
     - A cluster that both would drop is counted once. No restart word is written by the packer while it sees the hold, because the write side writes its own after the hold.
   * - A start and a stop whose 63 cycles have not passed
     - The packer acts on the stop at the first edge after the bridge's copy of ``RUN`` rises, before the first frame of the start arrives.

Idle behaviour
--------------

With ``RUN`` = 0 in every partition and no recalibration or snapshot access pending, the partitions' datapath and adaptation clock gates are closed. The datapath gate closes once the last frame has left the partition, at most 31 cycles after ``RUN`` falls. The adaptation gate stays open while a recalibration runs and for a snapshot access plus ``SNAPSHOT_READ_LATENCY`` cycles after it. Once these gates are closed and no register access is in progress, a partition's main root gate closes one cycle later, and only its reset synchronizer, the register slave's request capture and the main gate's enable stay clocked.

A register access wakes a sleeping partition without delay. The edge that takes ``cfg_req`` also opens the main gate for the next edge, at which the slave decodes the request, so the access is answered in the fourth cycle after ``cfg_req``, exactly as in a running partition. The gate stays open for the five edges after the one that takes ``cfg_req`` and then closes again, unless the access started other work (a write of ``RUN`` = 1 or a snapshot access). Nothing at the partition's ports shows whether its main gate was open or closed, and the APB side sees no additional wait state.

At the top, the zero suppression, frame counter, packer, FIFO write side and top registers stop once all of these hold: the bridge's copy of every partition's ``RUN`` bit has been 0 for 35 cycles, no frame, cluster or FIFO word is inside the top (a word counts until the write side has seen it move at the link pins), no admitted cluster is left open by a stop (the packer keeps the gate open until it has dropped such a cluster and written the restart word at the 64th edge after the copy falls), no top register access is in progress, and the core domain's resets have been released for five cycles. The FIFO read side and the stream output stop at the ``link_clk`` edge after the last written word has moved at the pins. The APB slave's access logic stops at the ``apb_clk`` edge at which a handshake returns to idle. The bridge's core side, the reset synchronizers, the hold synchronizer, the write-pointer synchronizer and the APB request capture stay clocked.

Nothing at the ports depends on these gates. A start, a frame still inside a partition after a stop, a register access, an APB setup phase, a written word and every reset find the logic behind them clocked at the edge that needs it, so every figure in the other sections (the restart word, the link hold, ``apb_pready`` after 8 to 12 ``apb_clk`` cycles, ``link_valid``) is the same with the gates open or closed. Registers below a stopped gate keep their values. A word that waits at the pins with ``link_ready`` low keeps the FIFO read side clocked, and through the write side's copy of the read pointer the core gate as well, until the receiver takes it.
