module pair_spacing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [11:0] adc_data,
    input  wire        adc_chan,
    input  wire [31:0] nco_freq_a,
    input  wire [31:0] nco_freq_b,
    input  wire [31:0] loop_ctrl
);

    // FRONT END
    wire [3:0] band_pair_valid;

    frontend #(
        .NUM_BANDS(4)
    ) u_frontend (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .adc_data_in(adc_data),
        .adc_chan_in(adc_chan),
        .nco_freq_a(nco_freq_a),
        .nco_freq_b(nco_freq_b),
        .loop_ctrl(loop_ctrl),
        .freq_a(),
        .freq_b(),
        .front_sat(),
        .out_data(),
        .out_valid(),
        .out_chan(),
        .band_pair_valid(band_pair_valid),
        .band_pair_a(),
        .band_pair_b()
    );

    // PAIR SPACING
    reg       started = 1'b0;
    reg [3:0] pair_before;

    always @(posedge clk) begin
        started <= 1'b1;
        pair_before <= band_pair_valid;
    end

    always @(*) begin
        assume(started || !rst_n);
        if (started) begin
            assert(!(band_pair_valid & pair_before));
        end
    end

endmodule
