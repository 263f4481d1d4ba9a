# hqs_slice layout settings

# Floorplan
# The outline was fixed at RTL freeze from the placed cell area at the target utilization.
set utilization 0.54
set die_width 123.552
# Both partitions take 288 rows, so that their two rows and the spine give the top about 2:1
# at 64 queues per port.
set core_rows 288
set core_margin 0.540
set pin_edge top
set pin_layer M5
set pin_groups {
  west {enq_valid enq_data* enq_credit}
  middle {clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_*}
  east {dec_valid dec_data* dec_credit* acct_valid acct_data* hold_valid hold_data*}
}
set macro_edge bottom
set macro_order {
  fakeram_256x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeram7_256x34
}
set macro_halo 2.16

# Placement
set place_density 0.64

# Power
set pdn_pin_layer M6

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_chains {0 clk 1 clk 2 ring_clk}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_cluster_size 24
set clock_max_skew 30
set clock_max_slew 50
set sram_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# SRAM clock pins aim this far ahead of the mean arrival of the registers (ps).
set sram_clock_lead 35

# Timing repair
set setup_margin 0
set hold_margin 15
# Repair on extracted wires keeps the margin that flat timing needs (ps): hold inside the copies
# far from the clock root read 8 to 9 ps below the slice alone at FF.
set routed_hold_margin 12
