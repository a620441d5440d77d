module artvin_chip (
  input  wire         adc_clk,
  input  wire  [13:0] adc_data,
  input  wire         adc_ovr,
  output wire         mod_code,
  output wire         mod_clk,
  output wire  [3:0]  res_data,
  output wire         res_valid,
  output wire         res_clk,
  input  wire         rst_n,
  input  wire         sync_in,
  output wire         irq,
  output wire         lock,
  input  wire         spi_cs_n,
  input  wire         spi_sclk,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic        core_adc_clk;
  logic [13:0] core_adc_data;
  logic        core_adc_ovr;
  logic        core_mod_code;
  logic        core_mod_clk;
  logic [3:0]  core_res_data;
  logic        core_res_valid;
  logic        core_res_clk;
  logic        core_rst_n;
  logic        core_sync_in;
  logic        core_irq;
  logic        core_lock;
  logic        core_spi_cs_n;
  logic        core_spi_sclk;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_scan_en;
  logic        core_test_mode;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;

  // south pads
  (* keep *) sg13g2_IOPadIOVdd u_io_s_iovdd0 ();
  sg13g2_IOPadOut30mA u_io_mod_code (.pad(mod_code), .c2p(core_mod_code));
  sg13g2_IOPadOut30mA u_io_mod_clk (.pad(mod_clk), .c2p(core_mod_clk));
  sg13g2_IOPadIn u_io_adc_ovr (.pad(adc_ovr), .p2c(core_adc_ovr));
  sg13g2_IOPadIn u_io_adc_data_13 (.pad(adc_data[13]), .p2c(core_adc_data[13]));
  sg13g2_IOPadIn u_io_adc_data_12 (.pad(adc_data[12]), .p2c(core_adc_data[12]));
  sg13g2_IOPadIn u_io_adc_data_11 (.pad(adc_data[11]), .p2c(core_adc_data[11]));
  sg13g2_IOPadIn u_io_adc_data_10 (.pad(adc_data[10]), .p2c(core_adc_data[10]));
  sg13g2_IOPadIn u_io_adc_data_9 (.pad(adc_data[9]), .p2c(core_adc_data[9]));
  sg13g2_IOPadIn u_io_adc_data_8 (.pad(adc_data[8]), .p2c(core_adc_data[8]));
  sg13g2_IOPadIn u_io_adc_data_7 (.pad(adc_data[7]), .p2c(core_adc_data[7]));
  sg13g2_IOPadIn u_io_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
  sg13g2_IOPadIn u_io_adc_data_6 (.pad(adc_data[6]), .p2c(core_adc_data[6]));
  sg13g2_IOPadIn u_io_adc_data_5 (.pad(adc_data[5]), .p2c(core_adc_data[5]));
  sg13g2_IOPadIn u_io_adc_data_4 (.pad(adc_data[4]), .p2c(core_adc_data[4]));
  sg13g2_IOPadIn u_io_adc_data_3 (.pad(adc_data[3]), .p2c(core_adc_data[3]));
  sg13g2_IOPadIn u_io_adc_data_2 (.pad(adc_data[2]), .p2c(core_adc_data[2]));
  sg13g2_IOPadIn u_io_adc_data_1 (.pad(adc_data[1]), .p2c(core_adc_data[1]));
  sg13g2_IOPadIn u_io_adc_data_0 (.pad(adc_data[0]), .p2c(core_adc_data[0]));
  (* keep *) sg13g2_IOPadIOVss u_io_s_iovss0 ();

  // north pads
  (* keep *) sg13g2_IOPadVdd u_io_n_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_io_n_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_io_n_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_io_n_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_io_n_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_io_n_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_io_n_iovdd1 ();
  sg13g2_IOPadOut30mA u_io_res_data_3 (.pad(res_data[3]), .c2p(core_res_data[3]));
  sg13g2_IOPadOut30mA u_io_res_data_2 (.pad(res_data[2]), .c2p(core_res_data[2]));
  sg13g2_IOPadOut30mA u_io_res_valid (.pad(res_valid), .c2p(core_res_valid));
  sg13g2_IOPadOut30mA u_io_res_clk (.pad(res_clk), .c2p(core_res_clk));
  sg13g2_IOPadOut30mA u_io_res_data_1 (.pad(res_data[1]), .c2p(core_res_data[1]));
  sg13g2_IOPadOut30mA u_io_res_data_0 (.pad(res_data[0]), .c2p(core_res_data[0]));
  (* keep *) sg13g2_IOPadIOVss u_io_n_iovss1 ();
  (* keep *) sg13g2_IOPadVdd u_io_n_vdd2 ();
  (* keep *) sg13g2_IOPadVss u_io_n_vss2 ();
  (* keep *) sg13g2_IOPadIOVdd u_io_n_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_io_n_iovss2 ();
  (* keep *) sg13g2_IOPadVdd u_io_n_vdd3 ();
  (* keep *) sg13g2_IOPadVss u_io_n_vss3 ();

  // east pads
  (* keep *) sg13g2_IOPadVdd u_io_e_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_io_e_vss0 ();
  sg13g2_IOPadIn u_io_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_io_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_io_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_io_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIOVdd u_io_e_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_io_e_iovss0 ();
  sg13g2_IOPadIn u_io_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_io_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadVdd u_io_e_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_io_e_vss1 ();
  sg13g2_IOPadOut16mA u_io_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_io_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_io_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_io_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadIOVdd u_io_e_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_io_e_iovss1 ();
  (* keep *) sg13g2_IOPadVdd u_io_e_vdd2 ();
  (* keep *) sg13g2_IOPadVss u_io_e_vss2 ();

  // west pads
  (* keep *) sg13g2_IOPadVdd u_io_w_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_io_w_vss0 ();
  sg13g2_IOPadIn u_io_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_io_sync_in (.pad(sync_in), .p2c(core_sync_in));
  (* keep *) sg13g2_IOPadIOVdd u_io_w_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_io_w_iovss0 ();
  sg13g2_IOPadOut16mA u_io_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_io_lock (.pad(lock), .c2p(core_lock));
  (* keep *) sg13g2_IOPadVdd u_io_w_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_io_w_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_io_w_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_io_w_iovss1 ();
  sg13g2_IOPadIn u_io_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_io_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_io_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_io_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadIOVdd u_io_w_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_io_w_iovss2 ();
  (* keep *) sg13g2_IOPadVdd u_io_w_vdd2 ();
  (* keep *) sg13g2_IOPadVss u_io_w_vss2 ();
  artvin_core u_core (
    .clk          (core_adc_clk),
    .rst_n        (core_rst_n),
    .adc_data     (core_adc_data),
    .adc_ovr      (core_adc_ovr),
    .mod_code     (core_mod_code),
    .mod_clk      (core_mod_clk),
    .res_data     (core_res_data),
    .res_valid    (core_res_valid),
    .res_clk      (core_res_clk),
    .sync_in      (core_sync_in),
    .irq          (core_irq),
    .lock         (core_lock),
    .spi_cs_n     (core_spi_cs_n),
    .spi_sclk     (core_spi_sclk),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .scan_en      (core_scan_en),
    .test_mode    (core_test_mode),
    .scan_in      (core_scan_in),
    .scan_out     (core_scan_out)
  );

endmodule
