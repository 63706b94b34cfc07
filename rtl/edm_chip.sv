// Bhiwandi-EDM chip: the 76-pad ring around the core.
module edm_chip (
  input  logic        adc_clk,
  input  logic [11:0] adc_meas,
  input  logic [11:0] adc_ref,
  output logic        host_clk,
  output logic        host_valid,
  output logic [15:0] host_data,
  input  logic        ring_clk,
  input  logic        ring_load,
  input  logic        ring_din,
  output logic        ring_dout,
  input  logic        ring_rst_n,
  input  logic        laser_trig,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  input  logic        bist_mode
);

  logic        adc_clk_in;
  logic [11:0] adc_meas_in;
  logic [11:0] adc_ref_in;
  logic        host_clk_out;
  logic        host_valid_out;
  logic [15:0] host_data_out;
  logic [15:0] host_data_core;
  logic        ring_clk_in;
  logic        ring_load_in;
  logic        ring_din_in;
  logic        ring_dout_out;
  logic        ring_rst_n_in;
  logic        laser_trig_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        scan_clk_in;
  logic        bist_mode_in;
  logic [7:0]  scan_out;

  // WEST PADS
  edm_pad_in u_pad_adc_clk (.pad(adc_clk), .core(adc_clk_in));
  edm_pad_in u_pad_adc_meas_0 (.pad(adc_meas[0]), .core(adc_meas_in[0]));
  edm_pad_in u_pad_adc_meas_1 (.pad(adc_meas[1]), .core(adc_meas_in[1]));
  edm_pad_in u_pad_adc_meas_2 (.pad(adc_meas[2]), .core(adc_meas_in[2]));
  edm_pad_in u_pad_adc_meas_3 (.pad(adc_meas[3]), .core(adc_meas_in[3]));
  edm_pad_in u_pad_adc_meas_4 (.pad(adc_meas[4]), .core(adc_meas_in[4]));
  edm_pad_in u_pad_adc_meas_5 (.pad(adc_meas[5]), .core(adc_meas_in[5]));
  edm_pad_in u_pad_adc_meas_6 (.pad(adc_meas[6]), .core(adc_meas_in[6]));
  edm_pad_in u_pad_adc_meas_7 (.pad(adc_meas[7]), .core(adc_meas_in[7]));
  edm_pad_in u_pad_adc_meas_8 (.pad(adc_meas[8]), .core(adc_meas_in[8]));
  edm_pad_in u_pad_adc_meas_9 (.pad(adc_meas[9]), .core(adc_meas_in[9]));
  edm_pad_in u_pad_adc_meas_10 (.pad(adc_meas[10]), .core(adc_meas_in[10]));
  edm_pad_in u_pad_adc_meas_11 (.pad(adc_meas[11]), .core(adc_meas_in[11]));
  edm_pad_in u_pad_adc_ref_0 (.pad(adc_ref[0]), .core(adc_ref_in[0]));
  edm_pad_in u_pad_adc_ref_1 (.pad(adc_ref[1]), .core(adc_ref_in[1]));
  edm_pad_in u_pad_adc_ref_2 (.pad(adc_ref[2]), .core(adc_ref_in[2]));
  edm_pad_in u_pad_adc_ref_3 (.pad(adc_ref[3]), .core(adc_ref_in[3]));
  edm_pad_in u_pad_adc_ref_4 (.pad(adc_ref[4]), .core(adc_ref_in[4]));
  edm_pad_in u_pad_adc_ref_5 (.pad(adc_ref[5]), .core(adc_ref_in[5]));
  edm_pad_in u_pad_adc_ref_6 (.pad(adc_ref[6]), .core(adc_ref_in[6]));
  edm_pad_in u_pad_adc_ref_7 (.pad(adc_ref[7]), .core(adc_ref_in[7]));
  edm_pad_in u_pad_adc_ref_8 (.pad(adc_ref[8]), .core(adc_ref_in[8]));
  edm_pad_in u_pad_adc_ref_9 (.pad(adc_ref[9]), .core(adc_ref_in[9]));
  edm_pad_in u_pad_adc_ref_10 (.pad(adc_ref[10]), .core(adc_ref_in[10]));
  edm_pad_in u_pad_adc_ref_11 (.pad(adc_ref[11]), .core(adc_ref_in[11]));

  // EAST PADS
  edm_pad_out u_pad_host_clk (.core(host_clk_out), .pad(host_clk));
  edm_pad_out u_pad_host_valid (.core(host_valid_out), .pad(host_valid));
  edm_pad_out u_pad_host_data_0 (.core(host_data_out[0]), .pad(host_data[0]));
  edm_pad_out u_pad_host_data_1 (.core(host_data_out[1]), .pad(host_data[1]));
  edm_pad_out u_pad_host_data_2 (.core(host_data_out[2]), .pad(host_data[2]));
  edm_pad_out u_pad_host_data_3 (.core(host_data_out[3]), .pad(host_data[3]));
  edm_pad_out u_pad_host_data_4 (.core(host_data_out[4]), .pad(host_data[4]));
  edm_pad_out u_pad_host_data_5 (.core(host_data_out[5]), .pad(host_data[5]));
  edm_pad_out u_pad_host_data_6 (.core(host_data_out[6]), .pad(host_data[6]));
  edm_pad_out u_pad_host_data_7 (.core(host_data_out[7]), .pad(host_data[7]));
  edm_pad_out u_pad_host_data_8 (.core(host_data_out[8]), .pad(host_data[8]));
  edm_pad_out u_pad_host_data_9 (.core(host_data_out[9]), .pad(host_data[9]));
  edm_pad_out u_pad_host_data_10 (.core(host_data_out[10]), .pad(host_data[10]));
  edm_pad_out u_pad_host_data_11 (.core(host_data_out[11]), .pad(host_data[11]));
  edm_pad_out u_pad_host_data_12 (.core(host_data_out[12]), .pad(host_data[12]));
  edm_pad_out u_pad_host_data_13 (.core(host_data_out[13]), .pad(host_data[13]));
  edm_pad_out u_pad_host_data_14 (.core(host_data_out[14]), .pad(host_data[14]));
  edm_pad_out u_pad_host_data_15 (.core(host_data_out[15]), .pad(host_data[15]));
  edm_pad_supply #(.SUPPLY("iovdd")) u_pad_iovdd_e0 ();
  edm_pad_supply #(.SUPPLY("iovdd")) u_pad_iovdd_e1 ();
  edm_pad_supply #(.SUPPLY("iovdd")) u_pad_iovdd_e2 ();
  edm_pad_supply #(.SUPPLY("iovss")) u_pad_iovss_e0 ();
  edm_pad_supply #(.SUPPLY("iovss")) u_pad_iovss_e1 ();
  edm_pad_supply #(.SUPPLY("iovss")) u_pad_iovss_e2 ();

  // NORTH PADS
  edm_pad_in u_pad_ring_clk (.pad(ring_clk), .core(ring_clk_in));
  edm_pad_in u_pad_ring_load (.pad(ring_load), .core(ring_load_in));
  edm_pad_in u_pad_ring_din (.pad(ring_din), .core(ring_din_in));
  edm_pad_out u_pad_ring_dout (.core(ring_dout_out), .pad(ring_dout));
  edm_pad_in u_pad_ring_rst_n (.pad(ring_rst_n), .core(ring_rst_n_in));
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_n0 ();
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_n1 ();
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_n2 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_n0 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_n1 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_n2 ();
  edm_pad_supply #(.SUPPLY("iovdd")) u_pad_iovdd_n0 ();
  edm_pad_supply #(.SUPPLY("iovss")) u_pad_iovss_n0 ();

  // SOUTH PADS
  edm_pad_in u_pad_laser_trig (.pad(laser_trig), .core(laser_trig_in));
  edm_pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_in));
  edm_pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_in));
  edm_pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_in));
  edm_pad_in u_pad_scan_clk (.pad(scan_clk), .core(scan_clk_in));
  edm_pad_in u_pad_bist_mode (.pad(bist_mode), .core(bist_mode_in));
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_s0 ();
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_s1 ();
  edm_pad_supply #(.SUPPLY("vdd")) u_pad_vdd_s2 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_s0 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_s1 ();
  edm_pad_supply #(.SUPPLY("vss")) u_pad_vss_s2 ();
  edm_pad_supply #(.SUPPLY("iovdd")) u_pad_iovdd_s0 ();
  edm_pad_supply #(.SUPPLY("iovss")) u_pad_iovss_s0 ();

  // SCAN OUTPUTS
  // The chains end at these muxes once they are stitched, so the muxes are
  // kept even though their scan inputs are tied low in the RTL.
  for (genvar i = 0; i < 8; i++) begin : gen_scan_out
    (* keep *) sg13g2_mux2_1 u_mux (
      .A0 (host_data_core[i]),
      .A1 (scan_out[i]),
      .S  (test_mode_in),
      .X  (host_data_out[i])
    );
  end

  assign host_data_out[15:8] = host_data_core[15:8];

  // CORE
  edm_core u_core (
    .adc_clk    (adc_clk_in),
    .ring_clk   (ring_clk_in),
    .scan_clk   (scan_clk_in),
    .rst_n      (rst_n_in),
    .ring_rst_n (ring_rst_n_in),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .bist_mode  (bist_mode_in),
    .laser_trig (laser_trig_in),
    .adc_meas   (adc_meas_in),
    .adc_ref    (adc_ref_in),
    .ring_load  (ring_load_in),
    .ring_din   (ring_din_in),
    .ring_dout  (ring_dout_out),
    .host_clk   (host_clk_out),
    .host_valid (host_valid_out),
    .host_data  (host_data_core),
    .scan_in    (adc_meas_in[7:0]),
    .scan_out   (scan_out)
  );

endmodule
