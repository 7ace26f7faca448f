==========================
ROOIBOS-DFU interface
==========================

1 Design
========

ROOIBOS-DFU (module ``dfu_top``) returns a 160-bit unpacked texture descriptor
for each 32-bit bindless handle presented by one of 16 texture-addresser lanes.
It holds four cache banks, one in each of four ``dfu_slice`` partitions, fetches
missing descriptors from L2, and is configured over AXI4-Lite. A two-stage texel
bus pipeline that shares the top netlist runs beside it.

Every port is synchronous to the rising edge of ``clk`` except the AXI4-Lite
port, which is synchronous to ``cfg_clk``. A valid/ready transfer takes place at
each rising edge at which both signals are high. In this document edge n is the
n-th rising edge of ``clk`` after a reference edge 0, and cycle n is the clock
period that ends at edge n.

2 Top-level ports
=================

2.1 Clock and resets
--------------------

The clock, reset and phase ports are listed below.

=============  ===  =====  =======  ==============================================
Port           Dir  Width  Clock    Meaning
=============  ===  =====  =======  ==============================================
``clk``        in   1               Core clock, 940 ps
``rst_n``      in   1      clk      Core reset, active low, synchronous
``cfg_rst_n``  in   1      clk      Configuration reset, active low, synchronous.
                                    It also flushes the core (section 9). It is
                                    the reset of the AXI4-Lite interface, so the
                                    master is in reset while it is low.
``l2_rst_n``   in   1      clk      Reset of the L2 path, active low,
                                    synchronous. Asserted whenever the L2 that
                                    serves the block is reset, and at power-on.
                                    It flushes the core and clears
                                    L2_OUTSTANDING (section 9).
``cfg_clken``  in   1      clk      Enable of the ``cfg_clk`` gate. High in every
                                    second cycle, in the cycle that ends at a
                                    ``cfg_clk`` rising edge.
=============  ===  =====  =======  ==============================================

2.2 Lanes
---------

The lane ports are listed below. Lane i uses bit i of each one-bit-per-lane
vector, handle bits [32i+31:32i] and descriptor bits [160i+159:160i].

======================  ===  =====  =====  =======================================
Port                    Dir  Width  Clock  Meaning
======================  ===  =====  =====  =======================================
``lane_req_valid``      in   16     clk    Request offered
``lane_req_ready``      out  16     clk    Request can be taken. It depends only
                                           on registered state.
``lane_req_handle``     in   512    clk    Bindless handle, 32 bits per lane
``lane_req_sampler``    in   16     clk    Type: 0 image, 1 sampler
``lane_desc_valid``     out  16     clk    Descriptor offered
``lane_desc_ready``     in   16     clk    Descriptor taken
``lane_desc_data``      out  2560   clk    Unpacked descriptor, 160 bits per lane
                                           (section 5.3)
======================  ===  =====  =====  =======================================

2.3 Texel bus
-------------

The texel bus ports are listed below.

===================  ===  =====  =====  ===========================================
Port                 Dir  Width  Clock  Meaning
===================  ===  =====  =====  ===========================================
``texel_in_valid``   in   1      clk    Beat from the texture L1
``texel_in_data``    in   512    clk    Beat data
``texel_out_valid``  out  1      clk    Beat to the filter, two cycles later
``texel_out_data``   out  512    clk    Beat data, two cycles later
===================  ===  =====  =====  ===========================================

2.4 L2
------

The L2 miss request and fill ports are listed below.

==================  ===  =====  =====  ============================================
Port                Dir  Width  Clock  Meaning
==================  ===  =====  =====  ============================================
``l2_req_valid``    out  1      clk    Miss request offered
``l2_req_ready``    in   1      clk    Miss request taken
``l2_req_addr``     out  40     clk    Byte address of the 16-byte line, bits
                                       [3:0] zero
``l2_req_id``       out  8      clk    Request tag (section 6.2)
``l2_fill_valid``   in   1      clk    Fill offered
``l2_fill_ready``   out  1      clk    Fill can be taken. It depends only on
                                       registered state.
``l2_fill_id``      in   8      clk    The ``l2_req_id`` of the request answered
``l2_fill_data``    in   128    clk    The 16-byte line, byte k in bits
                                       [8k+7:8k]
==================  ===  =====  =====  ============================================

2.5 AXI4-Lite
-------------

The configuration port has the AXI4-Lite channels listed below. There is no
protection signal. Addresses are byte addresses.

=================  ===  =====  =========  =========================================
Port               Dir  Width  Clock      Meaning
=================  ===  =====  =========  =========================================
``axi_awvalid``    in   1      cfg_clk    Write address offered
``axi_awready``    out  1      cfg_clk    Write address taken
``axi_awaddr``     in   12     cfg_clk    Write byte address
``axi_wvalid``     in   1      cfg_clk    Write data offered
``axi_wready``     out  1      cfg_clk    Write data taken
``axi_wdata``      in   32     cfg_clk    Write data
``axi_wstrb``      in   4      cfg_clk    Byte strobes
``axi_bvalid``     out  1      cfg_clk    Write response offered
``axi_bready``     in   1      cfg_clk    Write response taken
``axi_bresp``      out  2      cfg_clk    Always OKAY (0)
``axi_arvalid``    in   1      cfg_clk    Read address offered
``axi_arready``    out  1      cfg_clk    Read address taken
``axi_araddr``     in   12     cfg_clk    Read byte address
``axi_rvalid``     out  1      cfg_clk    Read data offered
``axi_rready``     in   1      cfg_clk    Read data taken
``axi_rdata``      out  32     cfg_clk    Read data
``axi_rresp``      out  2      cfg_clk    Always OKAY (0)
=================  ===  =====  =========  =========================================

2.6 Scan
--------

The scan ports are listed below. Chains [8s+7:8s] belong to slice s and chains
[37:32] to the top's own logic.

============  ===  =====  =====  ==================================================
Port          Dir  Width  Clock  Meaning
============  ===  =====  =====  ==================================================
``scan_en``   in   1      clk    Scan shift enable and clock-gate test enable.
                                 Held low in functional operation.
``scan_in``   in   38     clk    Chain inputs
``scan_out``  out  38     clk    Chain outputs. Undefined while ``scan_en`` is
                                 low. The RTL drives 0 because chains are
                                 stitched in the netlist.
============  ===  =====  =====  ==================================================

3 Slice ports
=============

Slice s (``slice_index`` = s) holds bank s and the global lanes 4s to 4s+3, its
own lanes. Its neighbours are the horizontal slice s XOR 2, the vertical slice
s XOR 1 and the diagonal slice s XOR 3. The instances are ``u_slice_nw`` (0),
``u_slice_sw`` (1), ``u_slice_ne`` (2) and ``u_slice_se`` (3). Every port is on
``clk``. The ports of ``dfu_slice`` are listed below.

=======================  ===  =====  ==============================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==============================================
``clk``                  in   1      Core clock
``rst_n``                in   1      Registered core reset from the top
``scan_en``              in   1      Scan shift enable
``scan_in``              in   8      Chain inputs
``scan_out``             out  8      Chain outputs
``slice_index``          in   2      Bank number and lane group, tied at the top
``lane_req_valid``       in   4      Own lanes, as at the top
``lane_req_ready``       out  4      Own lanes
``lane_req_handle``      in   128    Own lanes
``lane_req_sampler``     in   4      Own lanes
``lane_desc_valid``      out  4      Own lanes
``lane_desc_ready``      in   4      Own lanes
``lane_desc_data``       out  640    Own lanes
``req_out_valid``        out  4      Own lanes' request buses, a one-cycle pulse
                                     per request, from a register
``req_out_bank``         out  8      Bank, 2 bits per lane
``req_out_set``          out  32     Set, 8 bits per lane
``req_out_tag``          out  88     Tag, 22 bits per lane
``req_out_sampler``      out  4      Type, 1 bit per lane
``req_in_h_*``           in   136    Horizontal neighbour's ``req_out_*``, same
                                     five fields and widths
``req_in_v_*``           in   136    Vertical neighbour's ``req_out_*``
``req_in_d_*``           in   136    Diagonal neighbour's ``req_out_*``
``bcast_out``            out  144    Bank broadcast from a register. Bits [127:0]
                                     data, [143:128] lane mask by global lane.
                                     A zero mask means no broadcast.
``bcast_in_h``           in   144    Horizontal neighbour's ``bcast_out``
``bcast_in_v``           in   144    Vertical neighbour's ``bcast_out``
``bcast_in_d``           in   144    Diagonal neighbour's ``bcast_out``
``credit_out``           out  16     Credits returned by this bank, one bit per
                                     global lane, from a register
``credit_in_h``          in   16     Horizontal neighbour's ``credit_out``
``credit_in_v``          in   16     Vertical neighbour's ``credit_out``
``credit_in_d``          in   16     Diagonal neighbour's ``credit_out``
``miss_valid``           out  1      Miss request to the top
``miss_ready``           in   1      Miss request can be taken. High while the
                                     top's miss register for the bank is empty,
                                     outside resets of the top and the slices.
``miss_sampler``         out  1      Type of the missing line
``miss_set``             out  8      Set of the missing line
``miss_tag``             out  22     Tag of the missing line
``miss_entry``           out  5      Window entry that waits for the fill
``fill_valid``           in   1      Fill from the top, a one-cycle pulse that is
                                     always taken
``fill_ready``           out  1      Fill register free, from a register. Once
                                     high it stays high until a fill arrives or
                                     the slice is reset.
``fill_entry``           in   5      The ``miss_entry`` of the request answered
``fill_data``            in   128    Line data. A sampler's 64 bits are in
                                     [63:0].
``cfg_image_count``      in   32     IMAGE_COUNT register
``cfg_sampler_count``    in   32     SAMPLER_COUNT register
``cfg_invalidate``       in   1      One-cycle pulse that starts a tag sweep
=======================  ===  =====  ==============================================

The three ``req_in`` groups each hold ``valid`` (4), ``bank`` (8), ``set``
(32), ``tag`` (88) and ``sampler`` (4), in the order of the neighbour's own
lanes. A bank takes the requests whose bank field equals its slice index.

The slice's own reset and sweep timing is as follows. For ``rst_n`` sampled
low at edge t, ``lane_req_ready`` and ``fill_ready`` are low from cycle t+1 and
``lane_desc_valid`` from cycle t+2. With u the last edge at which ``rst_n`` is
sampled low, ``lane_req_ready`` rises in cycle u+258. For ``cfg_invalidate``
high at edge k, ``lane_req_ready`` is low from cycle k+1 and rises in cycle
k+257. A fill arrives at least 9 cycles after the edge that takes its miss.

4 Lane interface
================

4.1 Requests
------------

A request is taken at each edge at which ``lane_req_valid`` and
``lane_req_ready`` of its lane are both high. A lane need not hold an offered
request until it is taken, because ``lane_req_ready`` does not depend on the
inputs. Each lane takes at most one request per cycle.

A request is outstanding from the edge that takes it to the edge that takes its
descriptor. A lane has at most 10 requests outstanding, and its
``lane_req_ready`` is low while it has 10. Outside resets and tag sweeps,
``lane_req_ready`` is high while the lane has none. Between these bounds it
also depends on the bank credits, which the ports do not show.

The handle is decoded as shown in the table below.

===========  ==============  ======================================================
Field        Handle bits     Use
===========  ==============  ======================================================
bank         [1:0]           Bank and slice that serve the line
set          [9:2]           Set in the bank
tag          [31:10]         Tag in the set
===========  ==============  ======================================================

A line is identified by its type, set and tag within its bank. An image handle
is out of bounds if it is not below IMAGE_COUNT, and a sampler handle if it is
not below SAMPLER_COUNT, in an unsigned 32-bit compare. Both counts reset to 0,
so every handle is out of bounds until software sets them. An out-of-bounds
request reaches no bank and sends nothing to L2. It is answered in its place in
the lane's order with the null descriptor.

4.2 Descriptors
---------------

Each lane returns one descriptor per request, in the order in which the lane's
requests were taken. There is no ordering between lanes. A descriptor is taken
at each edge at which ``lane_desc_valid`` and ``lane_desc_ready`` are both high.
While ``lane_desc_valid`` is high and ``lane_desc_ready`` is low, the valid bit
and the data hold. ``lane_desc_data`` changes only at an edge after which
``lane_desc_valid`` is high, so it keeps its value while ``lane_desc_valid`` is
low, through resets as well.

A return slot is reserved for each request when it is taken, so a lane that
holds ``lane_desc_ready`` low delays only its own requests. The other lanes keep
their throughput.

5 Descriptor formats
====================

5.1 Image descriptor in memory
------------------------------

An image descriptor is one 16-byte line of the image heap. Its fields are listed
below (bit 0 is the least significant bit of the fill data).

===========  ========================  =============================================
Bits         Field                     Notes
===========  ========================  =============================================
[39:0]       address[47:8]             Texel base, 256-byte aligned
[53:40]      width_minus_1             14 bits
[67:54]      height_minus_1            14 bits
[78:68]      depth_minus_1             11 bits
[82:79]      mip_levels_minus_1        4 bits
[90:83]      format                    8 bits
[93:91]      dimension                 3 bits
[107:94]     row_pitch_minus_1         14 bits, in 64-byte units
[119:108]    swizzle                   r [110:108], g [113:111], b [116:114],
                                       a [119:117]
[127:120]    reserved                  Ignored
===========  ========================  =============================================

5.2 Sampler descriptor in memory
--------------------------------

A sampler descriptor is 8 bytes, one half of a 16-byte line. Its fields are
listed below.

===========  ========================  =============================================
Bits         Field                     Notes
===========  ========================  =============================================
[1:0]        mag_filter
[3:2]        min_filter
[5:4]        mip_filter
[8:6]        address_u
[11:9]       address_v
[14:12]      address_w
[27:15]      lod_bias                  Signed fixed point, 5 integer and 8
                                       fraction bits
[39:28]      min_lod                   Unsigned, 4 integer and 8 fraction bits
[51:40]      max_lod                   Unsigned, 4 integer and 8 fraction bits
[54:52]      max_anisotropy_log2
[57:55]      compare_function
[63:58]      border_color_index
===========  ========================  =============================================

5.3 Unpacked descriptor
-----------------------

The 160-bit descriptor on ``lane_desc_data`` has two common bits, shown below.
Bits that no field uses are 0.

===========  ========================  =============================================
Bits         Field                     Value
===========  ========================  =============================================
[159]        fault                     1 for an out-of-bounds request
[158]        kind                      0 image, 1 sampler (the request's type)
[157:0]      body                      Image or sampler layout below
===========  ========================  =============================================

An image body is built from the memory fields as shown below.

===========  ========================  =============================================
Bits         Field                     Value
===========  ========================  =============================================
[47:0]       address                   {address[47:8], 8'h00}
[62:48]      width                     width_minus_1 + 1
[77:63]      height                    height_minus_1 + 1
[89:78]      depth                     depth_minus_1 + 1
[94:90]      mip_levels                mip_levels_minus_1 + 1
[102:95]     format                    Copied
[105:103]    dimension                 Copied
[125:106]    row_pitch                 (row_pitch_minus_1 + 1) x 64, in bytes,
                                       kept to 20 bits
[137:126]    swizzle                   Copied, same order as in memory
[157:138]    unused                    0
===========  ========================  =============================================

Note that the row pitch is kept to its low 20 bits, so a row_pitch_minus_1 of
16,383 (a pitch of 2^20 bytes) unpacks to 0.

A sampler body is built from the memory fields as shown below.

===========  ========================  =============================================
Bits         Field                     Value
===========  ========================  =============================================
[1:0]        mag_filter                Copied
[3:2]        min_filter                Copied
[5:4]        mip_filter                Copied
[8:6]        address_u                 Copied
[11:9]       address_v                 Copied
[14:12]      address_w                 Copied
[30:15]      lod_bias                  Sign-extended to 16 bits
[42:31]      min_lod                   Copied
[54:43]      max_lod                   The larger of max_lod and min_lod
[59:55]      max_anisotropy            2^max_anisotropy_log2, at most 16
[62:60]      compare_function          Copied
[63]         compare_enable            1 if compare_function is not 0
[69:64]      border_color_index        Copied
[157:70]     unused                    0
===========  ========================  =============================================

The null descriptor answers an out-of-bounds request. Its fault bit is 1, its
kind bit is the request's type and every other bit is 0.

6 L2 interface
==============

6.1 Line addresses
------------------

The heap bases and counts come from the registers of section 7. The address of
a request is formed as shown below, with all sums taken modulo 2^40.

=========  ====================================  ==================================
Type       Descriptor byte address               Line and half
=========  ====================================  ==================================
Image      IMAGE_BASE + 16 x handle              The descriptor is the whole line,
                                                 half 0
Sampler    SAMPLER_BASE + 8 x handle             Line is the address with bits
                                                 [3:0] cleared. Half is address
                                                 bit 3, 0 for fill bits [63:0].
=========  ====================================  ==================================

IMAGE_BASE is {IMAGE_BASE_HI[7:0], IMAGE_BASE_LO[31:4], 4'h0} and SAMPLER_BASE
is {SAMPLER_BASE_HI[7:0], SAMPLER_BASE_LO[31:3], 3'h0}.

6.2 Request tag
---------------

``l2_req_id`` carries the fields shown below, and the fill returns it unchanged
on ``l2_fill_id``.

=======  ============  ============================================================
Bits     Field         Meaning
=======  ============  ============================================================
[7:6]    bank          Bank of the missing line (handle bits [1:0])
[5:1]    entry         Window entry that waits, below the window depth
[0]      half          Sampler half, 0 for an image line
=======  ============  ============================================================

6.3 Rules
---------

The rules of the L2 interface are listed below.

* Once ``l2_req_valid`` is high, it stays high with ``l2_req_addr`` and
  ``l2_req_id`` unchanged until the request is taken. A reset may withdraw an
  offered request, and a withdrawn request was never issued.
* The four banks' misses are granted round robin.
* While any request is outstanding for a bank and line, that bank issues no
  other request for the same line. When the two heaps do not overlap, no two
  outstanding requests therefore carry the same address, half and bank. Two
  banks can have requests for one address outstanding together (two sampler
  halves), each with its own tag.
* L2 answers every request it has taken with exactly one fill, in any order and
  after any delay.
* A fill is taken at each edge at which ``l2_fill_valid`` and ``l2_fill_ready``
  are both high. The DFU does not rely on L2 holding an offered fill.
* ``l2_fill_ready`` is high exactly when the top's core logic is out of reset
  and at least one of the 64 staging entries is free. A full staging is a
  normal state, because up to 96 misses can be outstanding.
* After a core reset, fills are taken and dropped until every fill owed from
  before the reset has arrived, and no request is issued before then.
* Fills still owed at a core or configuration reset, alone or together, must
  still be delivered. They are taken and dropped (section 9).

7 Configuration port
====================

7.1 Configuration clock
-----------------------

``cfg_clk`` is ``clk`` passed through a clock gate enabled by ``cfg_clken``, so
it has a 1,880 ps period when ``cfg_clken`` is high in every second cycle. The
SoC raises ``cfg_clken`` in the core cycle that ends at a rising edge of its
AXI clock, so every ``cfg_clk`` rising edge coincides with an AXI clock rising
edge. The AXI4-Lite inputs are sampled and the outputs change only at
``cfg_clk`` rising edges.

The gate is also open in every cycle in which ``cfg_rst_n`` is low, so a
configuration reset reaches the registers at the first ``clk`` edge at which it
is sampled low, whichever phase it falls on. While ``cfg_rst_n`` is low,
``cfg_clk`` therefore runs at the ``clk`` rate, the AXI4-Lite inputs are
ignored and the outputs go to their reset values.

7.2 Transfers
-------------

The port takes one write and one read at a time, and they proceed
independently. AW and W can arrive in either order or together. A write is
performed at the first ``cfg_clk`` edge after both have been taken, and
``axi_bvalid`` rises at that edge. ``axi_awready`` and ``axi_wready`` stay low
from the acceptance of their channel until the write response has been taken.
A read captures the register's value at the edge that takes its address, and
``axi_rvalid`` rises at that edge. ``axi_arready`` stays low while
``axi_rvalid`` is high. Outside a configuration reset, ``axi_awready`` and
``axi_wready`` are high except from the acceptance of their channel until the
write response has been taken, and ``axi_arready`` is high except while
``axi_rvalid`` is high. Responses hold until taken, and both are always OKAY.

Address bits [1:0] are ignored. An unmapped address reads as 0 and ignores
writes. Byte strobes are honoured for every writable register, and a byte whose
strobe is low keeps its value.

7.3 Register map
----------------

The registers are listed below. The configuration registers (RW) are reset only
by ``cfg_rst_n``. The status registers (RO) belong to the core domain.

=======  ==================  ======  =====  =====================================
Offset   Name                Access  Reset  Contents
=======  ==================  ======  =====  =====================================
0x000    CTRL                RW      0      [0] INVALIDATE, reads as
                                            STATUS.INIT_BUSY
0x004    STATUS              RO      0      [0] INIT_BUSY, [1] L2_PENDING,
                                            [2] STAGING_FULL
0x010    IMAGE_BASE_LO       RW      0      Image heap base bits [31:4] in
                                            [31:4]. Bits [3:0] read 0.
0x014    IMAGE_BASE_HI       RW      0      Image heap base bits [39:32] in
                                            [7:0]
0x018    IMAGE_COUNT         RW      0      Number of image descriptors
0x020    SAMPLER_BASE_LO     RW      0      Sampler heap base bits [31:3] in
                                            [31:3]. Bits [2:0] read 0.
0x024    SAMPLER_BASE_HI     RW      0      Sampler heap base bits [39:32] in
                                            [7:0]
0x028    SAMPLER_COUNT       RW      0      Number of sampler descriptors
0x040    L2_REQUEST_COUNT    RO      0      L2 requests issued, wrapping at 2^32
0x044    L2_FILL_COUNT       RO      0      Fills taken for live requests
0x048    L2_OUTSTANDING      RO      0      Requests issued and not yet answered,
                                            in [6:0]
0x050    STAGING_OVERFLOW    RO      0      Reserved. Reads 0 and ignores writes
                                            in revision A.
=======  ==================  ======  =====  =====================================

Unused bits of every register read 0. The fields behave as follows.

* Writing 1 to CTRL.INVALIDATE, with ``axi_wstrb[0]`` high, starts a sweep
  that marks every line of every bank invalid. Writing 0 has no effect. The bit
  reads as STATUS.INIT_BUSY, so it reads 1 from the write response until the
  sweep has ended, and also while the top is in reset and during the sweep
  that follows a reset.
* STATUS.INIT_BUSY is 1 while the top's core logic is in reset and during the
  banks' tag sweep that follows a reset or an invalidation (section 9.2). STATUS.L2_PENDING is 1 while
  L2_OUTSTANDING is not 0. STATUS.STAGING_FULL is 1 while the 64 staging
  entries are full.
* L2_REQUEST_COUNT and L2_FILL_COUNT are cleared by a core reset. Fills dropped
  after a reset are not counted in L2_FILL_COUNT.
* L2_OUTSTANDING is cleared only by ``l2_rst_n``.
* The three counters change at the edge after an L2 handshake. A read sees
  every handshake made two or more core cycles before the edge that takes its
  address.
* In revision B, STAGING_OVERFLOW bit 0 is set when ``l2_fill_valid`` is high
  while the staging is full, and writing 1 to it clears it.

A register write takes effect for every request taken after the write response
has been taken.

7.4 Programming
---------------

Software writes the heap registers only while no request is outstanding (every
descriptor taken and L2_OUTSTANDING at 0), then writes 1 to CTRL.INVALIDATE and
waits until it reads 0. Lines cached from the old heaps are then gone.

8 Texel bus
===========

The texel bus passes through two register stages. ``texel_out_valid`` in cycle
n+2 equals ``texel_in_valid`` in cycle n. When ``texel_out_valid`` is high,
``texel_out_data`` equals ``texel_in_data`` of that beat. While
``texel_out_valid`` is low, ``texel_out_data`` keeps the data of the last beat.
The pipeline has no reset and the two-cycle latency holds through every reset.
After power-up ``texel_out_valid`` is defined two edges after
``texel_in_valid`` has been driven.

9 Resets
========

9.1 Reset domains
-----------------

The three reset inputs are sampled by ``clk``. The top registers the AND of
``rst_n``, ``cfg_rst_n`` and ``l2_rst_n`` once and the slices register it once more, so the
top's core logic is in reset from the cycle after the first sampling edge and
the slices from one cycle later. The configuration registers take
``cfg_rst_n`` at the same ``clk`` edge (section 7.1). The outcome of each kind
of reset is given below.

====================  ============================================================
Reset                 Outcome
====================  ============================================================
Core alone            Every core register except the texel pipeline and
                      L2_OUTSTANDING is cleared, and every request in flight is
                      dropped. Configuration registers keep their values and the
                      AXI4-Lite port keeps working. The tags are swept after the
                      reset. Fills owed by L2 are dropped as they arrive, and no
                      miss is issued until L2_OUTSTANDING is 0.
Configuration alone   The configuration registers return to their reset values and
                      the AXI4-Lite ready and valid outputs are low. The core is
                      flushed as by a core reset, including the tag sweep and the
                      dropping of owed fills.
Core and              Both of the above, whatever the overlap. L2_OUTSTANDING
configuration         is not cleared, and the fills still owed are dropped as
                      they arrive.
L2 path               The core is flushed as by a core reset and L2_OUTSTANDING
                      is cleared. Configuration registers keep their values.
                      The L2 must owe no fill once its reset ends.
                      L2_OUTSTANDING has no other reset, so ``l2_rst_n`` must be
                      asserted at power-on.
====================  ============================================================

9.2 Reset timing
----------------

Let ``rst_n``, ``cfg_rst_n`` or ``l2_rst_n`` be sampled low at edge t. The reset timing that a
testbench may rely on is shown below.

=====================  ==========================================================
Signal                 Behaviour
=====================  ==========================================================
``l2_fill_ready``      Low from cycle t+1 while the reset lasts
``lane_req_ready``     Low from cycle t+2 while the reset lasts, and through the
                       tag sweep that follows
``l2_req_valid``       Low from cycle t+2 while the reset lasts. A request taken
                       at edge t+1 or earlier is issued, counted in
                       L2_OUTSTANDING and owed a fill.
``lane_desc_valid``    Low from cycle t+3, and then until the lane's next
                       descriptor. A descriptor taken at edge t+2 or earlier is
                       the correct next one of its lane.
Earlier requests       Each request taken up to edge t+1 is either answered in
                       order before its lane's ``lane_desc_valid`` falls, or
                       dropped. No descriptor of a dropped request appears
                       later.
=====================  ==========================================================

Let u be the last edge at which a reset input is sampled low. The top's core
logic leaves reset at edge u+1 and the slices at edge u+2. ``l2_fill_ready``
rises in cycle u+2, even while stale fills are still owed. The banks then sweep
all 256 sets, one per cycle, and ``lane_req_ready`` rises in cycle u+259, the
cycle in which STATUS.INIT_BUSY falls. A request offered in that cycle is taken
and answered normally.

An invalidation works the same way without a reset. Let edge p be the first
``clk`` edge after the ``cfg_clk`` edge that performs the CTRL write.
STATUS.INIT_BUSY is 1 from cycle p+1, ``lane_req_ready`` is low from cycle p+2
while the banks sweep, and it rises again in cycle p+258, the cycle in which
STATUS.INIT_BUSY falls. A CTRL write performed at edge u, the last edge of a
reset, ends its sweep one cycle after the reset's, in cycle u+260.

A reset of the configuration domain holds ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low from cycle t+1, where
edge t is the first ``clk`` edge at which ``cfg_rst_n`` is sampled low, whatever
the phase of ``cfg_clken``. A transfer taken at edge t or still in progress is
abandoned. The ready outputs rise at the first ``cfg_clk`` edge at which
``cfg_rst_n`` is sampled high, so an access offered from then on is taken at
the next ``cfg_clk`` edge and answered normally. A core reset alone leaves the
AXI4-Lite port working.

10 Cycle behaviour
==================

The behaviour below holds in functional operation, outside resets and tag
sweeps.

* Hit latency. A request taken at edge 0 by an idle lane, for a resident line
  in a bank that has no other work, with ``lane_desc_ready`` high, is answered
  by a descriptor taken at edge 8. ``lane_desc_valid`` is high in cycle 8.
* Out-of-bounds latency. An out-of-bounds request taken at edge 0 by an idle
  lane, with ``lane_desc_ready`` high, is answered by the null descriptor taken
  at edge 4.
* Streaming. A lane that sends a request in every cycle to resident lines of
  one bank, with ``lane_desc_ready`` high and the other lanes idle, has every
  request taken in the cycle it is offered and one descriptor per cycle
  returned.
* Merged throughput. When every lane sends a request in every cycle to one of
  four resident lines, one line per bank, with lanes assigned to lines at random
  each cycle and ``lane_desc_ready`` high, 16 handles are taken and 16
  descriptors returned per cycle in steady state. The same holds for uneven
  splits of the lanes between the four lines (13, 1, 1, 1 or 7, 3, 3, 3).
* Distinct throughput. When each lane sends a request in every cycle for its
  own resident line, four lines per bank, 4 descriptors are returned per cycle
  in steady state, one line per bank per cycle.
* Per-lane order always holds, whatever the hits, misses and resets.
* ``lane_req_ready`` and ``l2_fill_ready`` depend only on registered state.

Throughput is measured as descriptors taken over all lanes in a window of 1,000
consecutive cycles, divided by 1,000.

11 Colliding requests
=====================

Where requests meet on one address or resource, the outcome is as given below.
Where the order is free, any order that keeps per-lane order is correct.

===============================================  ====================================================
Case                                             Outcome
===============================================  ====================================================
Several lanes ask for one line in one cycle      One lookup serves them all, and at most one L2
                                                 request is issued. Every lane gets the line's data.
A lane asks for one line in consecutive cycles   Each request is answered in order. The bank delivers
                                                 at most one descriptor per lane per cycle.
A fill evicts a line that queued requests need   The queued requests look the line up again and
                                                 miss, and a new L2 request follows. Every request
                                                 gets the line's data from memory. The order of
                                                 service between lanes is free.
A lookup meets a fill of its own line            The lookup takes the fill's data, and no second L2
                                                 request is issued.
Two misses to one line                           Whether in one cycle or while the first is
                                                 outstanding, one L2 request is issued and its fill
                                                 serves both.
Out-of-bounds handle between in-bounds ones      The null descriptor is returned in its place in the
                                                 lane's order. It takes no credit, no bank access and
                                                 no L2 request.
Several banks broadcast to one lane              Up to four broadcasts in one cycle are written into
                                                 the lane's return slots. None is lost.
Fill offered while the staging is full           l2_fill_ready is low and the fill waits in L2.
Window full of waiting misses                    Requests of other lanes to that bank wait until a
                                                 fill frees an entry. None is lost.
Staged fills for several banks                   The order in which staged fills reach their banks is
                                                 free.
AXI write and read in one cycle                  They proceed independently. A read returns the value
                                                 before the edge that takes its address, so a read
                                                 taken at the edge that performs a write to its
                                                 register returns the old value.
Heap register write with requests outstanding    Software must not do this. Each later descriptor may
                                                 come from the old or the new heap, lines cached
                                                 before stay cached, and no request is lost or
                                                 reordered.
INVALIDATE with requests outstanding             Lookups and fill writes wait for the sweep. No
                                                 request is lost or reordered, and lines may be
                                                 fetched again.
Request right after the INVALIDATE response      ``lane_req_ready`` is already low. The request is
                                                 taken after the sweep and never hits a line cached
                                                 before the write.
Core reset in mid-traffic                        As in section 9. Owed fills are dropped and no miss
                                                 is issued before they have all arrived.
Configuration reset in mid-traffic               As in section 9. The core is flushed, the registers
                                                 are reset and owed fills are dropped.
Core and configuration resets overlapping        As in section 9. L2_OUTSTANDING keeps its count, and
                                                 every fill owed is taken and dropped before a new
                                                 miss is issued.
L2 path reset in mid-traffic                     As in section 9. L2 discards the fills it owes, and
                                                 L2_OUTSTANDING is cleared.
Back-to-back core resets, fills held back        No miss is issued until every fill owed from before
                                                 the first reset has been taken and dropped, however
                                                 close the resets are.
One-cycle rst_n on either cfg_clk phase          The core is flushed as by any core reset, whichever
                                                 phase the pulse falls on.
===============================================  ====================================================

12 Scan
=======

Scan is full and multiplexed, with 8 chains per slice and 6 at the top. In the
``shift`` mode ``clk`` runs at 10 ns with ``scan_en`` high. Chain lengths and
order come from the netlist.
