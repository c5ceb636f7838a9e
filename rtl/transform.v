// Transform engine with its frame buffers, banks, window and accumulators.
module transform #(
    parameter NUM_BANDS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    mem_quiesce,

    // BAND PAIRS
    input  wire [NUM_BANDS-1:0]    band_pair_valid,
    input  wire [16*NUM_BANDS-1:0] band_pair_a,
    input  wire [16*NUM_BANDS-1:0] band_pair_b,

    // BAND CONTROL AND STATUS
    input  wire [NUM_BANDS-1:0]    band_hold,
    input  wire [NUM_BANDS-1:0]    band_start,
    input  wire [NUM_BANDS-1:0]    band_restart,
    input  wire [16*NUM_BANDS-1:0] band_target,
    input  wire [32*NUM_BANDS-1:0] band_scale,
    output wire [16*NUM_BANDS-1:0] band_frames,
    output wire [NUM_BANDS-1:0]    band_start_pending,
    output wire [NUM_BANDS-1:0]    band_restart_pending,
    output wire [NUM_BANDS-1:0]    ev_transform_done,
    output wire [NUM_BANDS-1:0]    ev_average_done,
    output wire [NUM_BANDS-1:0]    ev_start_refused,
    output wire [NUM_BANDS-1:0]    ev_saturated,

    // HOST MEMORY PORT
    input  wire                    hm_req,
    input  wire                    hm_we,
    input  wire [14:0]             hm_addr,
    input  wire [31:0]             hm_wdata,
    output wire                    hm_ack,
    output wire [31:0]             hm_rdata
);

    // SCHEDULE
    wire       go;
    wire [2:0] go_band;
    wire       go_restart;
    wire [3:0] phase;
    wire       engine_done;
    wire       engine_saturated;
    wire [NUM_BANDS-1:0] live_full;

    xform_schedule #(
        .NUM_BANDS(NUM_BANDS)
    ) u_schedule (
        .clk(clk),
        .rst_n(rst_n),
        .band_hold(band_hold),
        .band_start(band_start),
        .band_restart(band_restart),
        .band_target(band_target),
        .live_full(live_full),
        .engine_done(engine_done),
        .engine_saturated(engine_saturated),
        .go(go),
        .go_band(go_band),
        .go_restart(go_restart),
        .phase(phase),
        .band_frames(band_frames),
        .band_start_pending(band_start_pending),
        .band_restart_pending(band_restart_pending),
        .ev_transform_done(ev_transform_done),
        .ev_average_done(ev_average_done),
        .ev_start_refused(ev_start_refused),
        .ev_saturated(ev_saturated)
    );

    wire host_phase = &phase;

    // HOST PORT
    wire [NUM_BANDS-1:0]    host_frame;
    wire [NUM_BANDS-1:0]    host_accum;
    wire                    host_window;
    wire                    host_write;
    wire [32*NUM_BANDS-1:0] frame_word;
    wire [64*NUM_BANDS-1:0] accum_word;
    reg  [15:0]             window_word;

    transform_host #(
        .NUM_BANDS(NUM_BANDS)
    ) u_host (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .host_phase(host_phase),
        .mem_quiesce(mem_quiesce),
        .hm_req(hm_req),
        .hm_we(hm_we),
        .target_address(hm_addr[14:9]),
        .half(hm_addr[0]),
        .hm_ack(hm_ack),
        .hm_rdata(hm_rdata),
        .frame_select(host_frame),
        .accum_select(host_accum),
        .window_select(host_window),
        .write(host_write),
        .frame_word(frame_word),
        .accum_word(accum_word),
        .window_word(window_word)
    );

    // SEQUENCER
    wire                    busy;
    wire                    engine_clk;
    wire                    frame_read;
    wire [2:0]              band;
    wire [9:0]              frame_address;
    wire [8:0]              window_address;
    wire [10*NUM_BANDS-1:0] write_pointer;
    wire [NUM_BANDS-1:0]    write_pending;
    wire [1:0]              a_enable;
    wire [1:0]              a_write;
    wire [17:0]             a_address;
    wire [1:0]              a_delayed;
    wire [1:0]              b_enable;
    wire [1:0]              b_write;
    wire [17:0]             b_address;
    wire                    accum_read;
    wire                    accum_write;
    wire [8:0]              accum_address;
    wire                    swap;
    wire [1:0]              stage_shift;
    wire                    scaled_load;
    wire [9:0]              twiddle_exponent;
    wire [1:0]              leg;
    wire                    window_select;
    wire                    window_result;
    wire [3:0]              window_shift;
    wire                    p_bank;
    wire                    q_bank;
    wire                    average_select;
    wire                    correction_select;
    wire [5:0]              accumulate_shift;
    wire                    restart;
    wire                    average_active;
    wire                    scale_saturated;
    wire                    result_saturated;
    wire                    cross_saturated;
    wire                    term_saturated;
    wire                    sum_saturated;

    xform #(
        .NUM_BANDS(NUM_BANDS)
    ) u_sequencer (
        .clk(clk),
        .engine_clk(engine_clk),
        .rst_n(rst_n),
        .go(go),
        .go_band(go_band),
        .go_restart(go_restart),
        .phase(phase),
        .band_scale(band_scale),
        .busy(busy),
        .done(engine_done),
        .saturated(engine_saturated),
        .write_pointer(write_pointer),
        .write_pending(write_pending),
        .frame_read(frame_read),
        .band(band),
        .frame_address(frame_address),
        .window_address(window_address),
        .a_enable(a_enable),
        .a_write(a_write),
        .a_address(a_address),
        .a_delayed(a_delayed),
        .b_enable(b_enable),
        .b_write(b_write),
        .b_address(b_address),
        .accum_read(accum_read),
        .accum_write(accum_write),
        .accum_address(accum_address),
        .swap(swap),
        .stage_shift(stage_shift),
        .scaled_load(scaled_load),
        .twiddle_exponent(twiddle_exponent),
        .leg(leg),
        .window_select(window_select),
        .window_result(window_result),
        .window_shift(window_shift),
        .p_bank(p_bank),
        .q_bank(q_bank),
        .average_select(average_select),
        .correction_select(correction_select),
        .accumulate_shift(accumulate_shift),
        .restart(restart),
        .average_active(average_active),
        .scale_saturated(scale_saturated),
        .result_saturated(result_saturated),
        .cross_saturated(cross_saturated),
        .term_saturated(term_saturated),
        .sum_saturated(sum_saturated)
    );

    // ENGINE CLOCK
    clock_gate u_engine_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gclk(engine_clk)
    );

    // FRAME BUFFERS
    frame_buffer #(
        .NUM_BANDS(NUM_BANDS)
    ) u_frames (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mem_quiesce(mem_quiesce),
        .host_phase(host_phase),
        .band_pair_valid(band_pair_valid),
        .band_pair_a(band_pair_a),
        .band_pair_b(band_pair_b),
        .band_hold(band_hold),
        .engine_read(frame_read),
        .engine_band(band),
        .engine_address(frame_address),
        .host_select(host_frame),
        .host_write(host_write),
        .host_address(hm_addr[9:0]),
        .host_write_data(hm_wdata),
        .read_word(frame_word),
        .write_pointer(write_pointer),
        .write_pending(write_pending),
        .live_full(live_full)
    );

    // WINDOW
    wire        window_enable = (frame_read | host_window) & ~mem_quiesce;
    wire [15:0] window_read_data;

    sram_1p_512x16 u_window (
        .clk(clk),
        .enable(window_enable),
        .write(host_window & host_write),
        .address(host_window ? hm_addr[8:0] : window_address),
        .write_data(hm_wdata[15:0]),
        .read_data(window_read_data)
    );

    // WINDOW READ REGISTER
    // A macro output moves only after an access, so its register loads only then.
    reg  window_accessed;
    wire window_word_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_accessed <= 1'b0;
        end else begin
            window_accessed <= window_enable;
        end
    end

    clock_gate u_window_word_gate (
        .clk(clk),
        .enable(window_accessed),
        .test_enable(scan_en),
        .gclk(window_word_clock)
    );

    always @(posedge window_word_clock) begin
        window_word <= window_read_data;
    end

    // BANKS
    wire [31:0] result_word;
    wire [31:0] delayed_word;
    wire [31:0] first_word;
    wire [63:0] bank_a_write_data;
    wire [63:0] bank_a_read_data;
    wire [63:0] bank_b_read_data;
    reg  [63:0] bank_a_word;
    reg  [63:0] bank_b_word;

    assign bank_a_write_data[31:0] = a_delayed[0] ? delayed_word : result_word;
    assign bank_a_write_data[63:32] = a_delayed[1] ? delayed_word : result_word;

    sram_2p_512x32 u_bank [1:0] (
        .clk(clk),
        .a_enable(a_enable & ~{2{mem_quiesce}}),
        .a_write(a_write),
        .a_address(a_address),
        .a_write_data(bank_a_write_data),
        .a_read_data(bank_a_read_data),
        .b_enable(b_enable & ~{2{mem_quiesce}}),
        .b_write(b_write),
        .b_address(b_address),
        .b_write_data({first_word, first_word}),
        .b_read_data(bank_b_read_data)
    );

    always @(posedge engine_clk) begin
        bank_a_word <= bank_a_read_data;
        bank_b_word <= bank_b_read_data;
    end

    // ACCUMULATORS
    wire [NUM_BANDS-1:0]    accum_enable;
    wire [NUM_BANDS-1:0]    accum_macro_write;
    wire [9*NUM_BANDS-1:0]  accum_macro_address;
    wire [64*NUM_BANDS-1:0] accum_write_data;
    wire [64*NUM_BANDS-1:0] accum_bit_mask;
    wire [64*NUM_BANDS-1:0] accum_read_data;
    wire [47:0]             sum_word;

    genvar b;
    generate
        for (b = 0; b < NUM_BANDS; b = b + 1) begin : g_accum
            wire engine_here = (accum_read | accum_write) & (band == b);
            wire host_here = host_accum[b];

            assign accum_enable[b] = (engine_here | host_here) & ~mem_quiesce;
            assign accum_macro_write[b] = (engine_here & accum_write) | (host_here & host_write);
            assign accum_macro_address[9*b +: 9] = host_here ? hm_addr[9:1] : accum_address;
            assign accum_write_data[64*b +: 64] = host_here ? {hm_wdata[31:16], 48'd0} : {16'd0, sum_word};
            assign accum_bit_mask[64*b +: 64] = host_here ? {{16{1'b1}}, 48'd0} : {16'd0, {48{1'b1}}};
        end
    endgenerate

    sram_1p_512x64 u_accum [NUM_BANDS-1:0] (
        .clk(clk),
        .enable(accum_enable),
        .write(accum_macro_write),
        .address(accum_macro_address),
        .write_data(accum_write_data),
        .bit_mask(accum_bit_mask),
        .read_data(accum_read_data)
    );

    // ACCUMULATOR READ REGISTERS
    reg [NUM_BANDS-1:0] accum_accessed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accum_accessed <= {NUM_BANDS{1'b0}};
        end else begin
            accum_accessed <= accum_enable;
        end
    end

    generate
        for (b = 0; b < NUM_BANDS; b = b + 1) begin : g_accum_word
            wire       word_clock;
            reg [63:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(accum_accessed[b]),
                .test_enable(scan_en),
                .gclk(word_clock)
            );

            always @(posedge word_clock) begin
                word <= accum_read_data[64*b +: 64];
            end

            assign accum_word[64*b +: 64] = word;
        end
    endgenerate

    // DATAPATH
    // Padded to eight bands, so that no band index reads past the vectors.
    wire [255:0]       frame_padded = {{(32*(8-NUM_BANDS)){1'b0}}, frame_word};
    wire [511:0]       accum_padded = {{(64*(8-NUM_BANDS)){1'b0}}, accum_word};
    wire [31:0]        band_frame_word = frame_padded[32*band +: 32];
    wire [63:0]        band_accum_word = accum_padded[64*band +: 64];
    wire signed [16:0] butterfly_a0;
    wire signed [16:0] butterfly_b0;
    wire signed [16:0] butterfly_a1;
    wire signed [16:0] butterfly_b1;
    wire signed [16:0] butterfly_a2;
    wire signed [16:0] butterfly_b2;
    wire signed [16:0] butterfly_a3;
    wire signed [16:0] butterfly_b3;
    wire signed [16:0] average_a0;
    wire signed [16:0] average_b0;
    wire signed [16:0] average_a1;
    wire signed [16:0] average_b1;
    wire signed [16:0] average_a2;
    wire signed [16:0] average_b2;
    wire signed [16:0] average_a3;
    wire signed [16:0] average_b3;
    wire signed [49:0] product_re;
    wire signed [49:0] product_im;

    butterfly u_butterfly (
        .clk(engine_clk),
        .bank0_a(bank_a_word[31:0]),
        .bank0_b(bank_b_word[31:0]),
        .bank1_a(bank_a_word[63:32]),
        .bank1_b(bank_b_word[63:32]),
        .swap(swap),
        .stage_shift(stage_shift),
        .scaled_load(scaled_load),
        .twiddle_exponent(twiddle_exponent),
        .leg(leg),
        .window_select(window_select),
        .frame_word(band_frame_word),
        .window_word(window_word),
        .a0(butterfly_a0),
        .b0(butterfly_b0),
        .a1(butterfly_a1),
        .b1(butterfly_b1),
        .a2(butterfly_a2),
        .b2(butterfly_b2),
        .a3(butterfly_a3),
        .b3(butterfly_b3),
        .product_re(product_re[34:0]),
        .product_im(product_im[34:0]),
        .window_result(window_result),
        .window_shift(window_shift),
        .result_word(result_word),
        .delayed_word(delayed_word),
        .first_word(first_word),
        .scale_saturated(scale_saturated),
        .result_saturated(result_saturated)
    );

    // AVERAGER CLOCK
    // The averager runs only while an averaging issue is in its pipeline.
    wire average_clk;

    clock_gate u_average_gate (
        .clk(clk),
        .enable(average_active),
        .test_enable(scan_en),
        .gclk(average_clk)
    );

    averager u_averager (
        .clk(average_clk),
        .bank0_a(bank_a_word[31:0]),
        .bank0_b(bank_b_word[31:0]),
        .bank1_a(bank_a_word[63:32]),
        .bank1_b(bank_b_word[63:32]),
        .p_bank(p_bank),
        .q_bank(q_bank),
        .correction_select(correction_select),
        .accum_word(band_accum_word),
        .a0(average_a0),
        .b0(average_b0),
        .a1(average_a1),
        .b1(average_b1),
        .a2(average_a2),
        .b2(average_b2),
        .a3(average_a3),
        .b3(average_b3),
        .product_re(product_re),
        .product_im(product_im),
        .accumulate_shift(accumulate_shift),
        .restart(restart),
        .write_data(sum_word),
        .cross_saturated(cross_saturated),
        .term_saturated(term_saturated),
        .sum_saturated(sum_saturated)
    );

    cmul u_cmul (
        .clk(engine_clk),
        .split(correction_select),
        .a0(average_select ? average_a0 : butterfly_a0),
        .b0(average_select ? average_b0 : butterfly_b0),
        .a1(average_select ? average_a1 : butterfly_a1),
        .b1(average_select ? average_b1 : butterfly_b1),
        .a2(average_select ? average_a2 : butterfly_a2),
        .b2(average_select ? average_b2 : butterfly_b2),
        .a3(average_select ? average_a3 : butterfly_a3),
        .b3(average_select ? average_b3 : butterfly_b3),
        .re(product_re),
        .im(product_im)
    );

endmodule
