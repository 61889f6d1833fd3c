// One hap instance with every port brought out under its own name, for timing the block from outside.
module hap_wrap (clk_core,
    ring_clk,
    rst_core_n,
    rst_ring_n,
    scan_en,
    test_mode,
    mic0_data,
    mic0_valid,
    mic0_ready,
    mic1_data,
    mic1_valid,
    mic1_ready,
    rcv_data,
    rcv_valid,
    rcv_ready,
    ring_in_data,
    ring_in_sof,
    ring_out_data,
    ring_out_sof,
    scan_in,
    scan_out);
 input clk_core;
 input ring_clk;
 input rst_core_n;
 input rst_ring_n;
 input scan_en;
 input test_mode;
 input [15:0] mic0_data;
 input mic0_valid;
 output mic0_ready;
 input [15:0] mic1_data;
 input mic1_valid;
 output mic1_ready;
 output [15:0] rcv_data;
 output rcv_valid;
 input rcv_ready;
 input [7:0] ring_in_data;
 input ring_in_sof;
 output [7:0] ring_out_data;
 output ring_out_sof;
 input [7:0] scan_in;
 output [7:0] scan_out;

 hap u_hap (.clk_core(clk_core),
    .ring_clk(ring_clk),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mic0_data(mic0_data),
    .mic0_valid(mic0_valid),
    .mic0_ready(mic0_ready),
    .mic1_data(mic1_data),
    .mic1_valid(mic1_valid),
    .mic1_ready(mic1_ready),
    .rcv_data(rcv_data),
    .rcv_valid(rcv_valid),
    .rcv_ready(rcv_ready),
    .ring_in_data(ring_in_data),
    .ring_in_sof(ring_in_sof),
    .ring_out_data(ring_out_data),
    .ring_out_sof(ring_out_sof),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
