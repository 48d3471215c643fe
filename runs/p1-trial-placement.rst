P1: first placement of the full tile
====================================

The first full synthesis (RTL 750730a) gave 123,786 cells and 18,910 flops, about four times the planned 33,000 cells, with 2,610,571 um2 including the SRAMs. At 53 % starting utilization the core came out at 2806 x 1754 um. After timing-driven global placement, repair and detailed placement the slow corner missed by one path::

    lane    -0.406   g_beam[7].g_subaperture[0].g_lane[0].u_lane.tap_select[4]_reg/Q
                     -> g_beam[7].g_subaperture[0].g_lane[0].u_lane.select_low[3]_reg/D

The path is the lane's select stage. Every lane picked its element's window from eight 60-bit window registers with a one-hot select, then searched the five offsets of the window. That select was also most of each lane's 1,362 cells, so the 32 lanes made up about 44,000 cells.

A trial global route on an earlier netlist of the same floorplan left 21,674 overflow (Metal2 7,063, Metal3 7,452, Metal4 5,990, Metal5 1,169), all of it in the SRAM columns. The spine and the south band were clean. This is still open and is the next work on the floorplan.

Not run: clock tree, hold repair, scan stitching, routing.
