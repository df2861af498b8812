module abeokuta_bpm (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       ramp_start,
  input  logic       adc_clk,
  input  logic [6:0] adc_a,
  input  logic [6:0] adc_b,
  input  logic [6:0] adc_c,
  input  logic [6:0] adc_d,
  input  logic [6:0] adc_ref,
  output logic       out_clk,
  output logic [7:0] out_data,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en
);

  // pad to core
  logic       clk_core_p2c;
  logic       rst_n_p2c;
  logic       ramp_start_p2c;
  logic       adc_clk_p2c;
  logic [6:0] adc_a_p2c;
  logic [6:0] adc_b_p2c;
  logic [6:0] adc_c_p2c;
  logic [6:0] adc_d_p2c;
  logic [6:0] adc_ref_p2c;
  logic       core_out_clk;
  logic [7:0] core_out_data;
  logic       spi_sck_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       core_spi_miso;
  logic       test_mode_p2c;
  logic       scan_en_p2c;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] out_data_c2p;

  // clock, reset and control inputs
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_ramp_start (
    .pad (ramp_start),
    .p2c (ramp_start_p2c)
  );

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  // converter inputs
  sg13g2_IOPadIn u_pad_adc_a_0 (
    .pad (adc_a[0]),
    .p2c (adc_a_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_a_1 (
    .pad (adc_a[1]),
    .p2c (adc_a_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_a_2 (
    .pad (adc_a[2]),
    .p2c (adc_a_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_a_3 (
    .pad (adc_a[3]),
    .p2c (adc_a_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_a_4 (
    .pad (adc_a[4]),
    .p2c (adc_a_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_a_5 (
    .pad (adc_a[5]),
    .p2c (adc_a_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_a_6 (
    .pad (adc_a[6]),
    .p2c (adc_a_p2c[6])
  );

  sg13g2_IOPadIn u_pad_adc_b_0 (
    .pad (adc_b[0]),
    .p2c (adc_b_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_b_1 (
    .pad (adc_b[1]),
    .p2c (adc_b_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_b_2 (
    .pad (adc_b[2]),
    .p2c (adc_b_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_b_3 (
    .pad (adc_b[3]),
    .p2c (adc_b_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_b_4 (
    .pad (adc_b[4]),
    .p2c (adc_b_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_b_5 (
    .pad (adc_b[5]),
    .p2c (adc_b_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_b_6 (
    .pad (adc_b[6]),
    .p2c (adc_b_p2c[6])
  );

  sg13g2_IOPadIn u_pad_adc_c_0 (
    .pad (adc_c[0]),
    .p2c (adc_c_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_c_1 (
    .pad (adc_c[1]),
    .p2c (adc_c_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_c_2 (
    .pad (adc_c[2]),
    .p2c (adc_c_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_c_3 (
    .pad (adc_c[3]),
    .p2c (adc_c_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_c_4 (
    .pad (adc_c[4]),
    .p2c (adc_c_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_c_5 (
    .pad (adc_c[5]),
    .p2c (adc_c_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_c_6 (
    .pad (adc_c[6]),
    .p2c (adc_c_p2c[6])
  );

  sg13g2_IOPadIn u_pad_adc_d_0 (
    .pad (adc_d[0]),
    .p2c (adc_d_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_d_1 (
    .pad (adc_d[1]),
    .p2c (adc_d_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_d_2 (
    .pad (adc_d[2]),
    .p2c (adc_d_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_d_3 (
    .pad (adc_d[3]),
    .p2c (adc_d_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_d_4 (
    .pad (adc_d[4]),
    .p2c (adc_d_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_d_5 (
    .pad (adc_d[5]),
    .p2c (adc_d_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_d_6 (
    .pad (adc_d[6]),
    .p2c (adc_d_p2c[6])
  );

  sg13g2_IOPadIn u_pad_adc_ref_0 (
    .pad (adc_ref[0]),
    .p2c (adc_ref_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_ref_1 (
    .pad (adc_ref[1]),
    .p2c (adc_ref_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_ref_2 (
    .pad (adc_ref[2]),
    .p2c (adc_ref_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_ref_3 (
    .pad (adc_ref[3]),
    .p2c (adc_ref_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_ref_4 (
    .pad (adc_ref[4]),
    .p2c (adc_ref_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_ref_5 (
    .pad (adc_ref[5]),
    .p2c (adc_ref_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_ref_6 (
    .pad (adc_ref[6]),
    .p2c (adc_ref_p2c[6])
  );

  // outputs
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (core_out_clk)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  // scan chains use the output port in test mode
  assign out_data_c2p = test_mode_p2c ? scan_out : core_out_data;

  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_c2p[7])
  );

  // supplies
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_nw ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_sw ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_nw ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_sw ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // scan inputs share converter pads
  assign scan_in = {adc_b_p2c[0], adc_a_p2c};

  bpm_core u_core (
    .clk_core   (clk_core_p2c),
    .rst_n      (rst_n_p2c),
    .ramp_start (ramp_start_p2c),
    .adc_clk    (adc_clk_p2c),
    .adc_a      (adc_a_p2c),
    .adc_b      (adc_b_p2c),
    .adc_c      (adc_c_p2c),
    .adc_d      (adc_d_p2c),
    .adc_ref    (adc_ref_p2c),
    .out_clk    (core_out_clk),
    .out_data   (core_out_data),
    .spi_sck    (spi_sck_p2c),
    .spi_cs_n   (spi_cs_n_p2c),
    .spi_mosi   (spi_mosi_p2c),
    .spi_miso   (core_spi_miso),
    .test_mode  (test_mode_p2c),
    .scan_en    (scan_en_p2c),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
