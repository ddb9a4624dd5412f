// =============================================================================
// blumenau_chip.sv
// Pad ring around the controller core
// =============================================================================

module blumenau_chip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [15:0] adc_data,
    output logic        adc_convst,
    output logic [1:0]  adc_rd_n,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        jtag_tck,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    input  logic        jtag_trst_n,
    output logic        jtag_tdo,
    output logic [11:0] gate_out,
    input  logic        gate_enable,
    input  logic [1:0]  gate_fault_n,
    input  logic        enc_a,
    input  logic        enc_b,
    input  logic        enc_z,
    output logic        status_irq_n,
    output logic        status_run,
    output logic        status_trip,
    output logic        status_sync,
    output logic        status_capture
);

    // ---------------------------------------------------------------------
    // Core side of the pads
    // ---------------------------------------------------------------------

    logic        clk_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic [15:0] adc_data_core;
    logic        adc_convst_core;
    logic [1:0]  adc_rd_n_core;
    logic        spi_sck_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic        spi_miso_oe_core;
    logic        jtag_tck_core;
    logic        jtag_tms_core;
    logic        jtag_tdi_core;
    logic        jtag_trst_n_core;
    logic        jtag_tdo_core;
    logic        jtag_tdo_oe_core;
    logic [11:0] gate_out_core;
    logic        gate_enable_core;
    logic [1:0]  gate_fault_n_core;
    logic        enc_a_core;
    logic        enc_b_core;
    logic        enc_z_core;
    logic        status_irq_n_core;
    logic        status_run_core;
    logic        status_trip_core;
    logic        status_sync_core;
    logic        status_capture_core;

    // ---------------------------------------------------------------------
    // Core
    // ---------------------------------------------------------------------

    mpc_core u_core (
        .clk_i            (clk_core),
        .rst_n_i          (rst_n_core),
        .test_mode_i      (test_mode_core),
        .adc_data_i       (adc_data_core),
        .adc_convst_o     (adc_convst_core),
        .adc_rd_n_o       (adc_rd_n_core),
        .spi_sck_i        (spi_sck_core),
        .spi_cs_n_i       (spi_cs_n_core),
        .spi_mosi_i       (spi_mosi_core),
        .spi_miso_o       (spi_miso_core),
        .spi_miso_oe_o    (spi_miso_oe_core),
        .jtag_tck_i       (jtag_tck_core),
        .jtag_tms_i       (jtag_tms_core),
        .jtag_tdi_i       (jtag_tdi_core),
        .jtag_trst_n_i    (jtag_trst_n_core),
        .jtag_tdo_o       (jtag_tdo_core),
        .jtag_tdo_oe_o    (jtag_tdo_oe_core),
        .gate_out_o       (gate_out_core),
        .gate_enable_i    (gate_enable_core),
        .gate_fault_n_i   (gate_fault_n_core),
        .enc_a_i          (enc_a_core),
        .enc_b_i          (enc_b_core),
        .enc_z_i          (enc_z_core),
        .status_irq_n_o   (status_irq_n_core),
        .status_run_o     (status_run_core),
        .status_trip_o    (status_trip_core),
        .status_sync_o    (status_sync_core),
        .status_capture_o (status_capture_core)
    );

    // ---------------------------------------------------------------------
    // West side
    // ---------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_adc_data
        sg13g2_IOPadIn u_pad (
            .pad (adc_data[bit_index]),
            .p2c (adc_data_core[bit_index])
        );
    end

    sg13g2_IOPadOut16mA u_pad_adc_convst (
        .pad (adc_convst),
        .c2p (adc_convst_core)
    );

    sg13g2_IOPadOut16mA u_pad_adc_rd_n_0 (
        .pad (adc_rd_n[0]),
        .c2p (adc_rd_n_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_adc_rd_n_1 (
        .pad (adc_rd_n[1]),
        .c2p (adc_rd_n_core[1])
    );

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    // ---------------------------------------------------------------------
    // North side
    // ---------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (spi_miso_core),
        .c2p_en (spi_miso_oe_core)
    );

    sg13g2_IOPadIn u_pad_jtag_tck (
        .pad (jtag_tck),
        .p2c (jtag_tck_core)
    );

    sg13g2_IOPadIn u_pad_jtag_tms (
        .pad (jtag_tms),
        .p2c (jtag_tms_core)
    );

    sg13g2_IOPadIn u_pad_jtag_tdi (
        .pad (jtag_tdi),
        .p2c (jtag_tdi_core)
    );

    sg13g2_IOPadIn u_pad_jtag_trst_n (
        .pad (jtag_trst_n),
        .p2c (jtag_trst_n_core)
    );

    sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (
        .pad    (jtag_tdo),
        .c2p    (jtag_tdo_core),
        .c2p_en (jtag_tdo_oe_core)
    );

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

    // ---------------------------------------------------------------------
    // East side
    // ---------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_pad_gate_out
        sg13g2_IOPadOut16mA u_pad (
            .pad (gate_out[bit_index]),
            .c2p (gate_out_core[bit_index])
        );
    end

    sg13g2_IOPadIn u_pad_gate_enable (
        .pad (gate_enable),
        .p2c (gate_enable_core)
    );

    sg13g2_IOPadIn u_pad_gate_fault_n_0 (
        .pad (gate_fault_n[0]),
        .p2c (gate_fault_n_core[0])
    );

    sg13g2_IOPadIn u_pad_gate_fault_n_1 (
        .pad (gate_fault_n[1]),
        .p2c (gate_fault_n_core[1])
    );

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

    // ---------------------------------------------------------------------
    // South side
    // ---------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_enc_a (
        .pad (enc_a),
        .p2c (enc_a_core)
    );

    sg13g2_IOPadIn u_pad_enc_b (
        .pad (enc_b),
        .p2c (enc_b_core)
    );

    sg13g2_IOPadIn u_pad_enc_z (
        .pad (enc_z),
        .p2c (enc_z_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadOut16mA u_pad_status_irq_n (
        .pad (status_irq_n),
        .c2p (status_irq_n_core)
    );

    sg13g2_IOPadOut16mA u_pad_status_run (
        .pad (status_run),
        .c2p (status_run_core)
    );

    sg13g2_IOPadOut16mA u_pad_status_trip (
        .pad (status_trip),
        .c2p (status_trip_core)
    );

    sg13g2_IOPadOut16mA u_pad_status_sync (
        .pad (status_sync),
        .c2p (status_sync_core)
    );

    sg13g2_IOPadOut16mA u_pad_status_capture (
        .pad (status_capture),
        .c2p (status_capture_core)
    );

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

endmodule
