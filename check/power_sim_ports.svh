// Power simulation port vectors

// Inputs that the vectors carry, clocks excluded
`define POWER_SIM_INPUTS(p) { \
  p.rst_n, p.pm_rst_n, p.pm_off_req, p.pm_pwr_ack, p.test_mode, p.scan_en, p.scan_in, \
  p.req_valid, p.req_data, p.res_ready, \
  p.axi_awready, p.axi_wready, p.axi_bid, p.axi_bresp, p.axi_bvalid, \
  p.axi_arready, p.axi_rid, p.axi_rdata, p.axi_rresp, p.axi_rlast, p.axi_rvalid }

`define POWER_SIM_INPUT_BITS 566

// Outputs in the same order as the expected vectors
`define POWER_SIM_OUTPUTS(p) { \
  p.req_ready, p.res_valid, p.res_data, \
  p.axi_awid, p.axi_awaddr, p.axi_awlen, p.axi_awsize, p.axi_awburst, p.axi_awvalid, \
  p.axi_wdata, p.axi_wstrb, p.axi_wlast, p.axi_wvalid, p.axi_bready, \
  p.axi_arid, p.axi_araddr, p.axi_arlen, p.axi_arsize, p.axi_arburst, p.axi_arvalid, p.axi_rready, \
  p.pm_off_ack, p.pm_pwr_req, p.scan_out }

`define POWER_SIM_OUTPUT_BITS 472
