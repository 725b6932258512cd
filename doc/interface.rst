Kefalonia-ROP interface
=======================

This document gives what is seen at the ports of ``rop``: the ports, the
packet fields, the timing at each port and the outcome wherever two requests
meet on one pixel, register or port. The behaviour behind it is defined in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, at least 4 cycles
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs
   * - ``w_quad_valid``
     - in
     - 1
     - west
     - a packet is offered
   * - ``w_quad_ready``
     - out
     - 1
     - west
     - a packet can be taken; a register
   * - ``w_quad_data``
     - in
     - 352
     - west
     - the packet
   * - ``e_mask_valid``
     - out
     - 1
     - east
     - the masks of one quad, at fixed latency, no ready
   * - ``e_mask_data``
     - out
     - 32
     - east
     - {final mask[15:0], covered mask[15:0]}
   * - ``e_pix_valid``
     - out
     - 1
     - east
     - a resolved pixel pair is offered
   * - ``e_pix_ready``
     - in
     - 1
     - east
     - the pair can be taken
   * - ``e_pix_data``
     - out
     - 72
     - east
     - {last, pair index[6:0], odd-row pixel, even-row pixel}
   * - ``n_occl_valid``
     - out
     - 1
     - north
     - an occlusion query result, for one cycle
   * - ``n_occl_id``
     - out
     - 4
     - north
     - the id of the QUERY_END packet
   * - ``n_occl_count``
     - out
     - 32
     - north
     - the sample count

In a 16-bit quad mask, bit 4p+s is sample s of pixel p, where pixel p = 2*dy
+ dx lies at (2qx+dx, 2qy+dy).

Packet fields
-------------

Every packet is one word on ``w_quad_data``, with its kind in bits [2:0].
Fields are unsigned unless marked signed (two's complement). Bits not listed
are ignored.

.. list-table:: QUAD (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - kind = 1
   * - [5:3]
     - qx
   * - [8:6]
     - qy
   * - [9]
     - back-facing
   * - [25:10]
     - raster coverage, 16 bits
   * - [41:26]
     - shader sample mask, 16 bits
   * - [73:42]
     - alpha of pixel p at [42+8p +: 8]
   * - [169:74]
     - depth of pixel p at [74+24p +: 24], unsigned normalized, at the pixel centre
   * - [196:170]
     - dz/dx, signed, in quarter depth steps per pixel
   * - [223:197]
     - dz/dy, signed, same unit
   * - [351:224]
     - color of pixel p at [224+32p +: 32], RGBA8 {A, B, G, R}

.. list-table:: STATE (kind 2)
   :header-rows: 1

   * - bits
     - field
   * - [3]
     - depth test enable
   * - [6:4]
     - depth function
   * - [7]
     - depth write enable
   * - [8]
     - stencil enable
   * - [11:9]
     - front stencil function
   * - [19:12]
     - front ref
   * - [27:20]
     - front read mask
   * - [35:28]
     - front write mask
   * - [38:36]
     - front stencil-fail operation
   * - [41:39]
     - front depth-fail operation
   * - [44:42]
     - front pass operation
   * - [80:45]
     - back state, in the same order as [44:9]
   * - [112:81]
     - sample s position at [81+8s +: 8] as {oy[3:0], ox[3:0]}, each signed, in sixteenths of a pixel
   * - [113]
     - alpha to coverage enable
   * - [114]
     - dither enable
   * - [115]
     - color write enable
   * - [119:116]
     - sample disable mask: bit s set removes sample s of every pixel from the coverage of the quads that follow (release 1.2; release 1.1 ignores these bits)
   * - [120]
     - alpha-to-coverage order: with the bit set, alpha to coverage covers the first n samples of the order 0, 3, 1, 2 (n = 1 gives 0; 2 gives 0 and 3; 3 gives 0, 3 and 1; 4 all), and with it clear samples 0 to n-1; no effect while alpha to coverage is disabled (release 1.4; earlier releases ignore this bit)

.. list-table:: CLEAR (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - [26:3]
     - clear depth
   * - [34:27]
     - clear stencil
   * - [66:35]
     - clear color, RGBA8

.. list-table:: Other packets
   :header-rows: 1

   * - kind
     - name
     - fields
   * - 4
     - RESOLVE
     - none
   * - 5
     - QUERY_BEGIN
     - [6:3] id, not used
   * - 6
     - QUERY_END
     - [6:3] id, presented on ``n_occl_id``
   * - 0, 7
     - reserved
     - none; the packet has no effect

Timing at the ports
-------------------

B is 2 with ``LANES`` = 8 and 4 with ``LANES`` = 4. L is 8 and 10.

.. list-table::
   :header-rows: 1

   * - event
     - rule
   * - packet transfer
     - at a rising edge with ``w_quad_valid`` and ``w_quad_ready`` both high
   * - after a transfer
     - ``w_quad_ready`` is low for exactly the next B-1 cycles, then high unless reset, a waiting CLEAR or RESOLVE or the sweep holds it low
   * - CLEAR or RESOLVE transferred
     - ``w_quad_ready`` stays low until the packets ahead have left the pipeline and, for RESOLVE, until the sweep has read address 127. After a CLEAR transferred at edge N it is high again from edge N+8, whatever is ahead or queued. After a RESOLVE at edge N it is high again from edge N+138 when ``e_pix_ready`` stays high and no pair is queued, one cycle later for each cycle in which the sweep waits for a free queue entry. The first pair of a RESOLVE at edge N is offered from edge N+11 when no pair is queued. These figures hold at both lane counts
   * - QUAD transferred at edge N
     - ``e_mask_valid`` is high for exactly the cycle from edge N+L, with the quad's masks
   * - QUERY_END transferred at edge N
     - ``n_occl_valid`` is high for exactly the cycle from edge N+L
   * - pixel pair transfer
     - at a rising edge with ``e_pix_valid`` and ``e_pix_ready`` both high
   * - ``e_pix_valid`` high
     - stays high with ``e_pix_data`` unchanged until the transfer, except at reset
   * - sustained QUADs
     - one every B cycles (``FIGURE cycles_per_quad`` 2.0 with eight lanes)
   * - resolve with ``e_pix_ready`` high
     - with ``e_pix_ready`` high from the cycle in which the first pair is offered, 128 pairs in 128 consecutive cycles, in address order, ``last`` on address 127

The sender may change ``w_quad_valid`` and ``w_quad_data`` at any time; only
the values at a transfer count. ``e_pix_ready`` may change at any time.

Reset at the pins
-----------------

R is the first edge at which ``rst_n`` is sampled low, H the first edge after
it at which it is sampled high, and H - R is at least 4.

.. list-table::
   :header-rows: 1

   * - cycle from edge
     - ``w_quad_ready``
     - ``e_mask_valid``, ``e_pix_valid``, ``n_occl_valid``
   * - R
     - 0
     - as before
   * - R+1 to H+2
     - 0
     - 0
   * - H+3
     - 1
     - 0
   * - H+4 on
     - normal
     - normal

After reset every tag is cleared, the render state and clear values are the
defaults of the specification (sample disable mask 0, alpha-to-coverage
order 0) and the occlusion counter is 0. No mask, query result or pixel pair
appears for a packet transferred before reset. A packet transferred at edge R
or before it is in flight and is dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two QUADs on one pixel, 1 to 4 slots apart, with or without idle cycles between them
     - the later quad is tested against the depth, stencil, tag and color that the earlier one left, exactly as if it had arrived after any gap
   * - STATE between two QUADs
     - the earlier quad uses the old state, the later one the new state; no cycle is lost. This holds for the sample disable mask and the alpha-to-coverage order as for every other field, at any spacing of the two quads
   * - QUAD whose coverage the sample disable mask empties
     - ``e_mask_valid`` high at edge N+L with both masks 0; no depth, stencil, tag or color changes and nothing is counted
   * - single-color pixel whose color mask the sample disable mask makes partial
     - the pixel is expanded: the samples of the color mask take the quad's color, the others keep the single color, whatever the spacing to the quad that wrote it; a pixel whose color mask is empty stays single and unchanged
   * - CLEAR behind QUADs
     - the QUADs complete against the old tile; the clear values and cleared tags apply from the next packet
   * - RESOLVE behind QUADs
     - the resolved tile includes every QUAD accepted before the RESOLVE
   * - packets of the next tile behind RESOLVE
     - accepted once the sweep has read address 127; they never change a pair of the resolved tile, which keeps leaving in order
   * - QUERY_END behind QUADs
     - the count includes every QUAD accepted before the QUERY_END and after the last QUERY_BEGIN
   * - QUERY_BEGIN behind QUADs
     - those QUADs are not counted in the new query
   * - a mask and a query result in the same cycle
     - both are presented; the ports are independent
   * - read and write of one macro address on one edge
     - inside the block only; the pipeline never uses such read data (the beat takes the D2 forward register instead)
   * - reset during a resolve stalled by ``e_pix_ready``
     - ``e_pix_valid`` is 0 from edge R+1; the stream ends with no ``last``; the tile writeback, which shares ``rst_n``, drops its partial tile
   * - reset in mid-traffic
     - packets in flight are dropped; the first packet after reset sees a cleared tile with default state
