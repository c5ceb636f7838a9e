// Host interface: SPI slave, crossing to adc_clk, registers and memory access.
module host #(
    parameter NUM_BANDS = 4
) (
    input  wire                     clk,            // adc_clk
    input  wire                     sck,            // spi_sck
    input  wire                     rst_n_pad,
    input  wire                     scan_mode,
    input  wire                     scan_en,
    input  wire                     core_rst_n,
    input  wire                     spi_cs_n,
    input  wire                     spi_mosi,
    output wire                     spi_miso,
    output wire                     irq,
    output wire                     host_core_reset_req,
    output wire [31:0]              nco_freq_a,
    output wire [31:0]              nco_freq_b,
    output wire [31:0]              loop_ctrl,
    input  wire [31:0]              freq_a,
    input  wire [31:0]              freq_b,
    input  wire                     front_sat,
    output wire [NUM_BANDS-1:0]     band_hold,
    output wire [NUM_BANDS-1:0]     band_start,
    output wire [NUM_BANDS-1:0]     band_restart,
    output wire [16*NUM_BANDS-1:0]  band_target,
    output wire [32*NUM_BANDS-1:0]  band_scale,
    input  wire [16*NUM_BANDS-1:0]  band_frames,
    input  wire [NUM_BANDS-1:0]     band_start_pending,
    input  wire [NUM_BANDS-1:0]     band_restart_pending,
    input  wire [NUM_BANDS-1:0]     ev_transform_done,
    input  wire [NUM_BANDS-1:0]     ev_average_done,
    input  wire [NUM_BANDS-1:0]     ev_start_refused,
    input  wire [NUM_BANDS-1:0]     ev_saturated,
    output wire                     hm_req,
    output wire                     hm_we,
    output wire [14:0]              hm_addr,
    output wire [31:0]              hm_wdata,
    input  wire                     hm_ack,
    input  wire [31:0]              hm_rdata
);

    // RESETS
    // The SPI side asserts and releases with the pad reset and spi_cs_n
    // directly, because spi_sck does not run between frames. In scan mode
    // spi_cs_n is masked and only the pad reset acts.
    wire host_rst_n;
    wire frame_select = !spi_cs_n;
    wire frame_functional_rst_n = rst_n_pad && frame_select;
    wire frame_rst_n;

    reset_sync u_host_reset (
        .clk(clk),
        .arst_n(rst_n_pad),
        .scan_mode(scan_mode),
        .rst_n(host_rst_n)
    );

    reset_mux u_frame_reset (
        .functional_rst_n(frame_functional_rst_n),
        .test_rst_n(rst_n_pad),
        .scan_mode(scan_mode),
        .rst_n(frame_rst_n)
    );

    // SPI SLAVE
    wire        req_toggle;
    wire        req_we;
    wire        req_first;
    wire [14:0] req_addr;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] read_data;
    wire        core_reset_bit;
    wire        late_toggle;

    spi_slave u_spi (
        .sck(sck),
        .rst_n(rst_n_pad),
        .frame_rst_n(frame_rst_n),
        .mosi(spi_mosi),
        .miso(spi_miso),
        .req_toggle(req_toggle),
        .req_we(req_we),
        .req_first(req_first),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .read_data(read_data),
        .core_reset_bit(core_reset_bit),
        .late_toggle(late_toggle)
    );

    // CROSSING TO ADC_CLK
    wire        cmd_valid;
    wire        cmd_we;
    wire        cmd_first;
    wire [14:0] cmd_addr;
    wire [31:0] cmd_wdata;
    wire        done;
    wire [31:0] done_data;
    wire        late_event;

    host_crossing u_crossing (
        .clk(clk),
        .rst_n(host_rst_n),
        .req_toggle(req_toggle),
        .req_we(req_we),
        .req_first(req_first),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .read_data(read_data),
        .core_reset_bit(core_reset_bit),
        .late_toggle(late_toggle),
        .cmd_valid(cmd_valid),
        .cmd_we(cmd_we),
        .cmd_first(cmd_first),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .done(done),
        .done_data(done_data),
        .core_reset_req(host_core_reset_req),
        .late_event(late_event)
    );

    // REGISTERS
    wire        mem_start;
    wire        core_down;
    wire        mem_done;
    wire        mem_refused;
    wire [31:0] mem_rdata;

    host_regs #(
        .NUM_BANDS(NUM_BANDS)
    ) u_regs (
        .clk(clk),
        .rst_n(host_rst_n),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .cmd_valid(cmd_valid),
        .cmd_we(cmd_we),
        .cmd_first(cmd_first),
        .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata),
        .done(done),
        .done_data(done_data),
        .core_reset_req(host_core_reset_req),
        .late_event(late_event),
        .mem_start(mem_start),
        .core_down(core_down),
        .mem_done(mem_done),
        .mem_refused(mem_refused),
        .mem_rdata(mem_rdata),
        .irq(irq),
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
        .ev_saturated(ev_saturated)
    );

    // MEMORY ACCESS
    host_access u_access (
        .clk(clk),
        .rst_n(host_rst_n),
        .start(mem_start),
        .core_down(core_down),
        .hm_req(hm_req),
        .hm_ack(hm_ack),
        .hm_rdata(hm_rdata),
        .done(mem_done),
        .refused(mem_refused),
        .read_data(mem_rdata)
    );

    // The command fields stay steady from capture until the access is done.
    assign hm_we = cmd_we;
    assign hm_addr = cmd_addr;
    assign hm_wdata = cmd_wdata;

endmodule
