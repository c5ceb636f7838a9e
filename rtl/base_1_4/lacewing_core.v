// Core logic of the analyzer, everything inside the pad ring.
module lacewing_core #(
    parameter NUM_BANDS = 4
) (
    input  wire        clk,           // adc_clk
    input  wire        sck,           // spi_sck
    input  wire        rst_n,         // pad reset
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [11:0] adc_data,
    input  wire        adc_chan,
    output wire [15:0] out_data,
    output wire        out_valid,
    output wire        out_chan,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq
);

    // BAND COUNT
    // Elaboration stops outside 3 to 5 bands. The host map reaches bands 0 to 3
    // by addr[11:10] and band 4 by addr[14], and holds no sixth band.
    generate
        if ((NUM_BANDS < 3) || (NUM_BANDS > 5)) begin : g_band_count
            $error("NUM_BANDS = %0d is not supported, the host address map holds 3 to 5 bands", NUM_BANDS);
        end
    endgenerate

    // RESETS
    wire core_rst_n;
    wire mem_quiesce;
    wire host_core_reset_req;

    core_reset u_reset (
        .clk(clk),
        .rst_n_pad(rst_n),
        .scan_mode(scan_mode),
        .host_reset_req(host_core_reset_req),
        .core_rst_n(core_rst_n),
        .mem_quiesce(mem_quiesce)
    );

    // HOST REGISTERS AND STATUS
    wire [31:0]              nco_freq_a;
    wire [31:0]              nco_freq_b;
    wire [31:0]              loop_ctrl;
    wire [31:0]              freq_a;
    wire [31:0]              freq_b;
    wire                     front_sat;
    wire [NUM_BANDS-1:0]     band_hold;
    wire [NUM_BANDS-1:0]     band_start;
    wire [NUM_BANDS-1:0]     band_restart;
    wire [16*NUM_BANDS-1:0]  band_target;
    wire [32*NUM_BANDS-1:0]  band_scale;
    wire [16*NUM_BANDS-1:0]  band_frames;
    wire [NUM_BANDS-1:0]     band_start_pending;
    wire [NUM_BANDS-1:0]     band_restart_pending;
    wire [NUM_BANDS-1:0]     ev_transform_done;
    wire [NUM_BANDS-1:0]     ev_average_done;
    wire [NUM_BANDS-1:0]     ev_start_refused;
    wire [NUM_BANDS-1:0]     ev_saturated;

    // HOST MEMORY PORT
    wire        hm_req;
    wire        hm_we;
    wire [14:0] hm_addr;
    wire [31:0] hm_wdata;
    wire        hm_ack;
    wire [31:0] hm_rdata;

    host #(
        .NUM_BANDS(NUM_BANDS)
    ) u_host (
        .clk(clk),
        .sck(sck),
        .rst_n_pad(rst_n),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .core_rst_n(core_rst_n),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq(irq),
        .host_core_reset_req(host_core_reset_req),
        .nco_freq_a(nco_freq_a),
        .nco_freq_b(nco_freq_b),
        .loop_ctrl(loop_ctrl),
        .freq_a(freq_a),
        .freq_b(freq_b),
        .front_sat(front_sat),
        .band_hold(band_hold),
        .band_start(band_start),
        .band_restart(band_restart),
        .band_target(band_target),
        .band_scale(band_scale),
        .band_frames(band_frames),
        .band_start_pending(band_start_pending),
        .band_restart_pending(band_restart_pending),
        .ev_transform_done(ev_transform_done),
        .ev_average_done(ev_average_done),
        .ev_start_refused(ev_start_refused),
        .ev_saturated(ev_saturated),
        .hm_req(hm_req),
        .hm_we(hm_we),
        .hm_addr(hm_addr),
        .hm_wdata(hm_wdata),
        .hm_ack(hm_ack),
        .hm_rdata(hm_rdata)
    );

    // FRONT END
    wire [15:0]             stream_data;
    wire [NUM_BANDS-1:0]    band_pair_valid;
    wire [16*NUM_BANDS-1:0] band_pair_a;
    wire [16*NUM_BANDS-1:0] band_pair_b;

    frontend #(
        .NUM_BANDS(NUM_BANDS)
    ) u_front (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .adc_data_in(adc_data),
        .adc_chan_in(adc_chan),
        .nco_freq_a(nco_freq_a),
        .nco_freq_b(nco_freq_b),
        .loop_ctrl(loop_ctrl),
        .freq_a(freq_a),
        .freq_b(freq_b),
        .front_sat(front_sat),
        .out_data(stream_data),
        .out_valid(out_valid),
        .out_chan(out_chan),
        .band_pair_valid(band_pair_valid),
        .band_pair_a(band_pair_a),
        .band_pair_b(band_pair_b)
    );

    // TRANSFORM ENGINE AND MEMORIES
    transform #(
        .NUM_BANDS(NUM_BANDS)
    ) u_xform (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .mem_quiesce(mem_quiesce),
        .band_pair_valid(band_pair_valid),
        .band_pair_a(band_pair_a),
        .band_pair_b(band_pair_b),
        .band_hold(band_hold),
        .band_start(band_start),
        .band_restart(band_restart),
        .band_target(band_target),
        .band_scale(band_scale),
        .band_frames(band_frames),
        .band_start_pending(band_start_pending),
        .band_restart_pending(band_restart_pending),
        .ev_transform_done(ev_transform_done),
        .ev_average_done(ev_average_done),
        .ev_start_refused(ev_start_refused),
        .ev_saturated(ev_saturated),
        .hm_req(hm_req),
        .hm_we(hm_we),
        .hm_addr(hm_addr),
        .hm_wdata(hm_wdata),
        .hm_ack(hm_ack),
        .hm_rdata(hm_rdata)
    );

    // SCAN OUTPUTS
    // Chain k enters on adc_data[k] and leaves on out_data[k]. Before stitching
    // each chain is empty, so its entry feeds its exit directly.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_scan_out
            scan_mux u_scan_mux (
                .functional(stream_data[bit_index]),
                .scan(adc_data[bit_index]),
                .select(scan_mode),
                .out(out_data[bit_index])
            );
        end
    endgenerate

    assign out_data[15:9] = stream_data[15:9];

endmodule
