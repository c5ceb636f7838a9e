// Front end of both channels, from the ADC pads to the stream pads and the band pairs.
module frontend #(
    parameter integer NUM_BANDS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [11:0]             adc_data_in,
    input  wire                    adc_chan_in,
    input  wire [31:0]             nco_freq_a,
    input  wire [31:0]             nco_freq_b,
    input  wire [31:0]             loop_ctrl,
    output wire [31:0]             freq_a,
    output wire [31:0]             freq_b,
    output wire                    front_sat,
    output wire [15:0]             out_data,
    output wire                    out_valid,
    output wire                    out_chan,
    output wire [NUM_BANDS-1:0]    band_pair_valid,
    output wire [16*NUM_BANDS-1:0] band_pair_a,
    output wire [16*NUM_BANDS-1:0] band_pair_b
);

    wire               accept;
    wire               pad_chan;
    wire [11:0]        word;
    wire               word_chan;
    wire               word_last;
    wire signed [15:0] cos_value;
    wire signed [15:0] minus_sin;
    wire signed [15:0] mixed_i;
    wire signed [15:0] mixed_q;
    wire               mixed_chan;
    wire               mixed_last;
    wire signed [23:0] sample_i;
    wire signed [23:0] sample_q;
    wire               sample_valid;
    wire               sample_chan;
    wire signed [15:0] phase;
    wire               phase_valid;
    wire               phase_chan;

    adc_capture u_capture (
        .clk(clk),
        .rst_n(rst_n),
        .adc_data_in(adc_data_in),
        .adc_chan_in(adc_chan_in),
        .accept(accept),
        .pad_chan(pad_chan),
        .word(word),
        .word_chan(word_chan),
        .word_last(word_last)
    );

    nco u_nco (
        .clk(clk),
        .rst_n(rst_n),
        .accept(accept),
        .chan(pad_chan),
        .freq_a(freq_a),
        .freq_b(freq_b),
        .cos_value(cos_value),
        .minus_sin(minus_sin)
    );

    mixer u_mixer (
        .clk(clk),
        .rst_n(rst_n),
        .word(word),
        .word_chan(word_chan),
        .word_last(word_last),
        .cos_value(cos_value),
        .minus_sin(minus_sin),
        .mixed_i(mixed_i),
        .mixed_q(mixed_q),
        .mixed_chan(mixed_chan),
        .mixed_last(mixed_last)
    );

    cic_decimator u_cic (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mixed_i(mixed_i),
        .mixed_q(mixed_q),
        .mixed_chan(mixed_chan),
        .mixed_last(mixed_last),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_valid(sample_valid),
        .sample_chan(sample_chan)
    );

    cordic u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_valid(sample_valid),
        .sample_chan(sample_chan),
        .phase(phase),
        .phase_valid(phase_valid),
        .phase_chan(phase_chan)
    );

    track_loop u_loop (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .phase(phase),
        .phase_valid(phase_valid),
        .phase_chan(phase_chan),
        .loop_ctrl(loop_ctrl),
        .nco_freq_a(nco_freq_a),
        .nco_freq_b(nco_freq_b),
        .freq_a(freq_a),
        .freq_b(freq_b)
    );

    stream_out u_stream (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .phase(phase),
        .phase_valid(phase_valid),
        .phase_chan(phase_chan),
        .pair_a(band_pair_a[15:0]),
        .pair_b(band_pair_b[15:0]),
        .pair_valid(band_pair_valid[0]),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_chan(out_chan)
    );

    band_decimator #(
        .NUM_BANDS(NUM_BANDS)
    ) u_bands (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .pair0_a(band_pair_a[15:0]),
        .pair0_b(band_pair_b[15:0]),
        .pair0_valid(band_pair_valid[0]),
        .band_valid(band_pair_valid[NUM_BANDS-1:1]),
        .band_a(band_pair_a[16*NUM_BANDS-1:16]),
        .band_b(band_pair_b[16*NUM_BANDS-1:16]),
        .band_sat(front_sat)
    );

endmodule
