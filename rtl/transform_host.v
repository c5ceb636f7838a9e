// Host access to the frame, accumulator and window memories in the host phase.
module transform_host #(
    parameter NUM_BANDS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    host_phase,
    input  wire                    mem_quiesce,

    input  wire                    hm_req,
    input  wire                    hm_we,
    input  wire [14:9]             target_address,
    input  wire                    half,              // accumulator word half
    output reg                     hm_ack,
    output reg  [31:0]             hm_rdata,

    // MEMORY SIDE
    output wire [NUM_BANDS-1:0]    frame_select,
    output wire [NUM_BANDS-1:0]    accum_select,
    output wire                    window_select,
    output wire                    write,
    input  wire [32*NUM_BANDS-1:0] frame_word,
    input  wire [64*NUM_BANDS-1:0] accum_word,
    input  wire [15:0]             window_word
);

    localparam [2:0] BAND_COUNT = NUM_BANDS[2:0];
    localparam       BAND_BITS = (NUM_BANDS > 4) ? 3 : 2;

    // Bands 0 to 3 lie at addr[11:10] of regions 1 and 2, band 4 at regions 5
    // and 6 (addr[14] set), as the host decodes them.
    wire       issue = hm_req & host_phase & ~mem_quiesce;
    wire [2:0] target = target_address[14:12];
    wire [BAND_BITS-1:0] band;
    wire       band_legal;
    wire       is_frame;
    wire       is_accum;
    wire       is_window = (target == 3'd3) & (target_address[11:9] == 3'd0);

    generate
        if (NUM_BANDS > 4) begin : g_upper_band
            assign band = {target_address[14], target_address[11:10]};
            assign band_legal = (band < BAND_COUNT);
            assign is_frame = (target[1:0] == 2'd1) & band_legal;
            assign is_accum = (target[1:0] == 2'd2) & band_legal;
        end else begin : g_lower_bands
            assign band = target_address[11:10];
            assign band_legal = ({1'b0, band} < BAND_COUNT);
            assign is_frame = (target == 3'd1) & band_legal;
            assign is_accum = (target == 3'd2) & band_legal;
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < NUM_BANDS; b = b + 1) begin : g_select
            localparam [BAND_BITS:0] INDEX = b;
            wire here = ({1'b0, band} == INDEX);

            assign frame_select[b] = issue & is_frame & here;
            assign accum_select[b] = issue & is_accum & here & (half | ~hm_we);
        end
    endgenerate

    assign window_select = issue & is_window;
    assign write = hm_we;

    // READ RETURN
    reg [1:0] returning;
    reg [2:0] source;          // 1 frame, 2 and 3 accumulator halves, 4 window, 0 none
    reg [BAND_BITS-1:0] source_band;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returning <= 2'd0;
            source <= 3'd0;
            source_band <= {BAND_BITS{1'b0}};
            hm_ack <= 1'b0;
        end else begin
            returning <= {returning[0], issue};
            hm_ack <= returning[1];
            if (issue) begin
                source_band <= band;
                if (hm_we) begin
                    source <= 3'd0;
                end else if (is_frame) begin
                    source <= 3'd1;
                end else if (is_accum) begin
                    source <= half ? 3'd3 : 3'd2;
                end else if (is_window) begin
                    source <= 3'd4;
                end else begin
                    source <= 3'd0;
                end
            end
        end
    end

    // READ DATA
    // The clock also runs in reset, so that a reset held from power-up loads zero.
    wire data_clock;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(returning[1] | ~rst_n),
        .test_enable(scan_en),
        .gclk(data_clock)
    );

    generate
        if (NUM_BANDS > 4) begin : g_padded_read
            // The band index has room for eight bands. The words are padded with
            // zeros to that size, so that an index past the last band reads 0.
            wire [255:0] frame_padded = {{(32*(8-NUM_BANDS)){1'b0}}, frame_word};
            wire [511:0] accum_padded = {{(64*(8-NUM_BANDS)){1'b0}}, accum_word};

            always @(posedge data_clock or negedge rst_n) begin
                if (!rst_n) begin
                    hm_rdata <= 32'd0;
                end else begin
                    case (source)
                        3'd1: hm_rdata <= frame_padded[32*source_band +: 32];
                        3'd2: hm_rdata <= accum_padded[64*source_band +: 32];
                        3'd3: hm_rdata <= accum_padded[64*source_band + 32 +: 32];
                        3'd4: hm_rdata <= {16'd0, window_word};
                        default: hm_rdata <= 32'd0;
                    endcase
                end
            end
        end else begin : g_direct_read
            always @(posedge data_clock or negedge rst_n) begin
                if (!rst_n) begin
                    hm_rdata <= 32'd0;
                end else begin
                    case (source)
                        3'd1: hm_rdata <= frame_word[32*source_band +: 32];
                        3'd2: hm_rdata <= accum_word[64*source_band +: 32];
                        3'd3: hm_rdata <= accum_word[64*source_band + 32 +: 32];
                        3'd4: hm_rdata <= {16'd0, window_word};
                        default: hm_rdata <= 32'd0;
                    endcase
                end
            end
        end
    endgenerate

endmodule
