Jejunum-SMM interface
=====================

This manual gives everything that is seen at the ports and registers of
``smm_slice`` and ``smm_top``: signals, payload layouts, the register map,
reset behaviour, and the outcome wherever two requests meet on one row or
resource. Bit 0 is the least significant bit of every field. Cycle numbers
count rising edges of ``clk`` unless ``aclk`` is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.943 ns
     - every slice register, the raster port, distributor, spine stations,
       counters and writeback stations
   * - ``aclk``
     - 1.886 ns
     - the AXI4-Lite register block. ``aclk`` is ``clk`` divided by two
       outside the block, and each rising ``aclk`` edge coincides with a
       rising ``clk`` edge.

Both resets are active low and are sampled by a two-stage synchronizer in
the top, for assertion and for release. Every register uses a
synchronous reset or none. Datapath registers and the writeback stations
have no reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The synchronized core reset passes three more register stages on its way to
a slice's control registers: the mid and near spine stations and the slice's
own reset register. The top's own ``clk`` logic takes its reset through three
matching stages, so every ``clk`` control register of the block enters and
leaves reset at the same edge. Both clocks must run while a reset is low, and
each reset must stay low for at least two cycles of its clock. The four
synchronizer flops have no reset. In the netlist they are scan flops, and no
chain ends on one.

.. list-table::
   :header-rows: 1

   * - Edge
     - After ``rst_n`` is first sampled low at edge 0
     - After ``rst_n`` is first sampled high at edge 0
   * - 1
     - synchronizer output asserted
     - synchronizer output released
   * - 5
     - every ``clk`` control register holds its reset value
     - first edge at which control registers update normally.
       ``export_ready`` and ``raster_ready`` are high after it, so the
       first export and raster beat can be accepted at edge 6

While in reset, ``export_ready`` and ``raster_ready`` are low,
``retire_valid`` is low, and no credit or allocation is issued. A core reset
alone clears the row table, allocation and retire pointers, credits,
counters, sticky error bits, skid buffers and valid bits. The register block
keeps its settings. A transfer accepted at or before edge 5 of an assertion
is lost without a report, because the logic behind the port is then cleared.
Whether such an export is reported as dropped before edge 5 is free.
The valid, credit and statistics bits of the spine stations are cleared at
edge 5 as well, so no message in flight survives a reset.

The writeback stations have no reset and keep forwarding during a core
reset. Their valid registers start at an unknown value at power-up, so
``wb_in_valid`` must be held low for at least six ``clk`` cycles before the
first beat, and ``wb_out_valid`` is meaningful only after that.

AXI reset (``aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~

``aresetn`` is synchronized on ``aclk``. At the second ``aclk`` edge after
it is first sampled low the settings take their reset values and the AXI
handshakes are cleared. At the second ``aclk`` edge after it is first
sampled high, ``awready``, ``wready`` and ``arready`` may rise, so the first
AXI address can be accepted at the third ``aclk`` edge. The new settings
reach the slices three ``clk`` cycles after they change in the register
block. An AXI reset alone does not stop traffic: exports that reach merge
after the settings arrive use the reset values.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - spine
     - core clock
   * - ``rst_n``
     - in
     - 1
     - spine
     - synchronous core reset, active low, already synchronized in the top
   * - ``alloc_valid``
     - in
     - 1
     - spine
     - one half-warp allocated this cycle
   * - ``alloc_data``
     - in
     - 128
     - spine
     - allocate payload
   * - ``alloc_credit``
     - out
     - 1
     - spine
     - one credit returned this cycle
   * - ``cfg_depth_min``
     - in
     - 32
     - spine
     - lower clamp bound, FP32
   * - ``cfg_depth_max``
     - in
     - 32
     - spine
     - upper clamp bound, FP32
   * - ``cfg_kill_enable``
     - in
     - 1
     - spine
     - mark empty quads killed and skip empty rows
   * - ``stat_retired``
     - out
     - 3
     - spine
     - live quads of the row transferred at the previous edge (0 to 4)
   * - ``stat_killed``
     - out
     - 3
     - spine
     - killed quads of the row transferred at the previous edge, plus four
       for a row skipped then (0 to 7)
   * - ``stat_error``
     - out
     - 1
     - spine
     - one export dropped this cycle
   * - ``export_alloc``
     - out
     - 1
     - outer
     - one row opened to the shader core this cycle, in row order
   * - ``export_valid``
     - in
     - 1
     - outer
     - export offered
   * - ``export_data``
     - in
     - 592
     - outer
     - export payload
   * - ``export_ready``
     - out
     - 1
     - outer
     - export accepted when high with ``export_valid``
   * - ``retire_valid``
     - out
     - 1
     - outer
     - retire payload offered
   * - ``retire_data``
     - out
     - 688
     - outer
     - retire payload
   * - ``retire_ready``
     - in
     - 1
     - outer
     - depth-test unit accepts
   * - ``wb_in_valid``
     - in
     - 1
     - south
     - writeback beat from the station below
   * - ``wb_in_data``
     - in
     - 256
     - south
     - writeback data from the station below
   * - ``wb_out_valid``
     - out
     - 1
     - north
     - writeback beat to the station above
   * - ``wb_out_data``
     - out
     - 256
     - north
     - writeback data to the station above
   * - ``scan_en``
     - in
     - 1
     - spine
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - spine
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - spine
     - scan chain outputs, low in the RTL until the chains are stitched

Every output of the slice leaves a register, and ``export_ready`` and
``alloc_credit`` are registers too.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``aclk``
     - in
     - 1 each
     - south, spine
     - core and AXI clocks
   * - ``rst_n``, ``aresetn``
     - in
     - 1 each
     - south, spine
     - asynchronous resets, active low
   * - ``raster_valid``, ``raster_data``
     - in
     - 1, 136
     - south, spine
     - rasterizer half-warp stream
   * - ``raster_ready``
     - out
     - 1
     - south, spine
     - beat accepted when high with ``raster_valid``
   * - ``export<k>_alloc``
     - out
     - 1
     - west for k = 0 to 3, east for 4 to 7
     - slice k's ``export_alloc``
   * - ``export<k>_valid``, ``export<k>_data``, ``export<k>_ready``
     - in, in, out
     - 1, 592, 1
     - as above
     - shader core k's export link
   * - ``retire<k>_valid``, ``retire<k>_data``, ``retire<k>_ready``
     - out, out, in
     - 1, 688, 1
     - as above
     - depth-test unit k's link
   * - ``wb_in_valid``, ``wb_in_data``
     - in
     - 2, 512
     - south
     - writeback bus in, bit 0 of the valid and data bits 255:0 for the west
       column
   * - ``wb_out_valid``, ``wb_out_data``
     - out
     - 2, 512
     - north
     - writeback bus out, in the same layout
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - north, spine
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - north, spine
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - north, spine
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - north, spine
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - north, spine
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - north, spine
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - north, spine
     - chains 0 to 7 on ``clk``, each through slice k's four chains in
       series, and chain 8 on ``aclk``; ``scan_out`` low in the RTL until
       the chains are stitched

AXI protection signals are not used and are not ports. Every top port has a
buffer in the top.

Payloads
--------

Raster beat (136 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - coverage, quad q in bits 16q+15:16q, bit s of a quad for sample s
   * - 127:64
     - descriptor, as in the allocate payload
   * - 131:128
     - tile column
   * - 135:132
     - tile row

The beat goes to slice (column + 2 x row) mod 8. A beat accepted at edge r
whose slice has a credit, with no earlier beat waiting, is allocated at edge
r+5, and ``export<k>_alloc`` is high after that edge.

Allocate payload (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - coverage, as in the raster beat
   * - 79:64
     - primitive sequence
   * - 91:80
     - position of quad 0
   * - 103:92
     - position of quad 1
   * - 115:104
     - position of quad 2
   * - 127:116
     - position of quad 3

Coverage is written into ``u_cov_ram`` and bits 127:64 into ``u_desc_ram``,
both at the allocation pointer.

Export payload (592 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - slot
   * - 6
     - half
   * - 11:7
     - reserved by the export format, not read
   * - 12+145q
     - discard of quad q
   * - 28+145q:13+145q
     - sample mask of quad q
   * - 60+145q+32p:29+145q+32p
     - FP32 depth of pixel p (0 to 3) of quad q

Quad q occupies bits 156+145q:12+145q. The export belongs to row
2 x slot + half.

Retire payload (688 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane q occupies bits 171+172q:172q:

.. list-table::
   :header-rows: 1

   * - Bits of the lane
     - Field
   * - 15:0
     - merged mask
   * - 47:16
     - clamped depth of pixel 0, pixel p in bits 47+32p:16+32p
   * - 155:144
     - quad position from the descriptor
   * - 171:156
     - primitive sequence from the descriptor

A killed lane is sent with all 172 bits zero. A row whose four quads are
killed produces no transfer.

Writeback bus
~~~~~~~~~~~~~

The data is not interpreted. Each column carries one 256-bit half with its
own valid bit through six register stages: the south top station, the four
slice stations from south to north, and the north top station. A beat
offered at ``wb_in`` at edge n leaves ``wb_out`` after edge n+5 and is
sampled by the L2 at edge n+6. Data registers load only when the incoming
valid bit is high, so ``wb_out_data`` holds the last beat while
``wb_out_valid`` is low.

Slice operation
---------------

Rows
~~~~

A slice holds 128 rows. Row 2s+h belongs to warp slot s, half h. Each row
has four state bits in the row table: allocated, claimed, done and
live[3:0].

Allocation
~~~~~~~~~~

The slice registers the allocate port. A beat taken at edge a is written
at the allocation pointer at edge a+1, which also sets allocated, clears
claimed, done and live for that row, and advances the pointer modulo 128.
``export_alloc`` is high for that row in the cycle after edge a+1. Rows are opened strictly in order 0, 1, ..., 127, 0, and so on. A
shader core may export a half-warp only after the ``export_alloc`` pulse of
its row, and only once. The distributor never sends a slice more half-warps
than it has credits, so allocation never meets an occupied row.

Credits
~~~~~~~

The distributor starts every slice at zero credits. After reset a slice
returns 128 credits, one per cycle, and then one for each row that it
retires or skips. Credits owed are counted in the slice and returned at one
per cycle, so a retire during the first 128 cycles delays the tail of the
initial credits and no credit is lost. The spine may use a credit in the
cycle of its ``alloc_credit`` pulse.

Export and merge
~~~~~~~~~~~~~~~~

An export is accepted into the port register X0 when ``export_valid`` and
``export_ready`` are high at a rising edge. ``export_ready`` is low only in
reset and, when ``QUAD_LANES`` is below 4, in the second cycle of an export.
At X0 the row is checked. The export is merged if the row is allocated and
not claimed, and it claims the row as it leaves X0. Otherwise it is dropped
and ``stat_error`` pulses once, one cycle later.

For each quad q the merged mask is zero if the discard bit is set, and
otherwise coverage AND the exported mask. The quad is killed when kill
enable is high and its merged mask is zero. Kill enable has no effect on the
mask. live[q] is the inverse of killed.

Each depth is clamped to [``cfg_depth_min``, ``cfg_depth_max``]. All
comparisons use the IEEE 754-2008 totalOrder predicate on the 32-bit
patterns, in which -0 lies below +0, a NaN with the sign bit clear lies above
+infinity and one with the sign bit set lies below -infinity. The result is
the minimum bound if the depth lies below it, and then the maximum bound if
that result lies above the maximum bound. With the minimum above the
maximum every depth becomes the maximum. A NaN depth becomes one of the
bounds unless a bound is itself a NaN beyond it.

The settings are the cfg inputs sampled at the edge that accepts the export
into X0. They apply to all four quads, also below four lanes.

Retire
~~~~~~

The retire pointer walks rows in allocation order. It waits at a row until
the row is done. A done row with at least one live quad is read from the
data and descriptor memories and sent. A done row with no live quad is
skipped, at most one row per cycle. Either way the row's allocated bit is
cleared and one credit is owed. ``stat_retired`` reports the live quads of
a row when it is transferred, and ``stat_killed`` the killed quads of a row
when it is transferred or skipped.

The retire port is a valid and ready link. ``retire_valid`` stays high
until the transfer, and ``retire_data`` does not change meanwhile. The
depth-test unit may hold ``retire_ready`` low for any number of cycles,
and may raise it only after it has seen ``retire_valid``. Once raised, it
may stay high while ``retire_valid`` is low.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Merge
     - Retire
   * - 0
     - export accepted into X0
     -
   * - 1
     - row claimed, coverage read issued, clamp compares registered (X1)
     -
   * - 2
     - merged masks, killed bits and clamped depths registered (X2)
     -
   * - 3
     - write data registered beside each macro column (X3)
     -
   * - 4
     - data memories written, done and live set
     -
   * - 5
     -
     - head row read issued
   * - 6
     -
     - output register loaded
   * - 7
     -
     - transfer, with ``retire_ready`` high

An export whose row is at the head of the order and whose retire port is
ready reaches the depth-test unit 7 cycles after it is accepted at four
quad lanes and 8 cycles at two or three, where the second half is written
at edge 5. The limit is 8.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Allocate and export of one row at one edge
     - An export accepted at edge a+1, the edge at which the row is
       allocated, is checked in X0 after it and is merged. One accepted at
       edge a or earlier is checked before the allocation and is dropped and
       flagged. A core that waits for ``export_alloc`` exports at edge a+2
       at the earliest.
   * - Export before the row's ``export_alloc`` pulse
     - Dropped and flagged when the row is not allocated. Merged when the
       row is already allocated to its own half-warp, and the core's later
       export is then dropped as a duplicate. When the row is still
       allocated to the previous half-warp it is dropped as a duplicate if
       already claimed, and otherwise merged into the wrong half-warp, which
       the rule on ``export_alloc`` forbids.
   * - Two exports to one row, any distance apart
     - The first is merged. Any later one, in the merge pipeline or after
       the row is done, finds claimed set and is dropped and flagged. A
       later export after the row is retired and allocated again belongs to
       the new half-warp.
   * - Export and retire of one row
     - Retire reads a row only in a cycle after its last data write, so the
       read returns the merged data.
   * - Skip and transfer in one cycle
     - A skip is made only when no read is issued, so at most one row
       leaves the table per cycle and at most one credit is owed per cycle.
   * - AXI write and counter increment in one cycle
     - Counters are read-only. A read samples the counter at the ``aclk``
       edge that registers the read data, and includes every increment
       made at earlier ``clk`` edges. A transfer or skip at ``clk`` edge n
       is added to ``RETIRED`` and ``KILLED`` at edge n+3. An export dropped
       after acceptance at edge n sets its ``ERROR`` bit at edge n+4.
   * - Settings changed during traffic
     - A setting written at the ``aclk`` edge that raises ``bvalid``
       reaches the slices three ``clk`` edges later. An export accepted
       into X0 at that third edge or later uses the new value, and one
       accepted earlier uses the old one.
   * - AXI write address and data in different cycles
     - Either may come first. The register is written, and ``bvalid``
       rises, at the ``aclk`` edge after both have been accepted and any
       earlier response has been taken.
   * - AXI read and write in the same cycle
     - They are independent. A read of a setting issued in the cycle of
       its write returns the old value.
   * - Core reset alone
     - As under Core reset. Settings are kept.
   * - AXI reset alone
     - As under AXI reset. Rows, credits and counters are kept.
   * - First cycle after a reset
     - Ports accept from the edges given under Clocks and resets. An
       export, raster beat or AXI request offered at that edge is
       accepted and handled normally.
   * - Writeback during core reset
     - Forwarded unchanged.

Register map
------------

AXI4-Lite, 12-bit byte address, 32-bit data. Every access gets an OKAY
response. The whole address is decoded, so an address whose bits 1:0 are not
zero is unmapped. Unmapped addresses read zero, and writes to them or to
read-only registers are ignored. ``wstrb`` selects the bytes that a write
changes. A read accepted at ``aclk``
edge a returns the value held at edge a+1, with ``rvalid`` high after that
edge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0 kill enable, others read zero
   * - 0x004
     - ``DEPTH_MIN``
     - RW
     - 0x00000000
     - FP32 lower clamp bound (+0.0)
   * - 0x008
     - ``DEPTH_MAX``
     - RW
     - 0x3F800000
     - FP32 upper clamp bound (1.0)
   * - 0x00C
     - ``ERROR``
     - RO
     - 0x00000000
     - bit k is slice k's sticky error bit, set by a dropped export and
       cleared only by a core reset; bits 31:8 read zero
   * - 0x100 + 8k
     - ``RETIRED<k>``
     - RO
     - 0x00000000
     - quads sent by slice k, modulo 2^32
   * - 0x104 + 8k
     - ``KILLED<k>``
     - RO
     - 0x00000000
     - quads killed in slice k, modulo 2^32

Counter and error bits are kept on ``clk`` and cleared by the core reset.
Settings are kept on ``aclk`` and cleared by the AXI reset.
