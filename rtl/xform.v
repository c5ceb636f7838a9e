// Pass sequencer, address generation and bank port control of the transform engine.
module xform #(
    parameter NUM_BANDS = 4
) (
    input  wire                    clk,
    input  wire                    engine_clk,    // clk gated by busy
    input  wire                    rst_n,

    // SCHEDULE
    input  wire                    go,
    input  wire [2:0]              go_band,
    input  wire                    go_restart,
    input  wire [3:0]              phase,
    input  wire [32*NUM_BANDS-1:0] band_scale,
    output wire                    busy,
    output reg                     done,
    output wire                    saturated,

    // FRAME AND WINDOW READS
    input  wire [10*NUM_BANDS-1:0] write_pointer,
    input  wire [NUM_BANDS-1:0]    write_pending,
    output wire                    frame_read,
    output reg  [2:0]              band,
    output wire [9:0]              frame_address,
    output wire [8:0]              window_address,

    // BANK PORTS
    output wire [1:0]              a_enable,
    output wire [1:0]              a_write,
    output wire [17:0]             a_address,
    output wire [1:0]              a_delayed,
    output wire [1:0]              b_enable,
    output wire [1:0]              b_write,
    output wire [17:0]             b_address,

    // ACCUMULATOR PORT
    output wire                    accum_read,
    output wire                    accum_write,
    output wire [8:0]              accum_address,

    // DATAPATH CONTROL
    output wire                    swap,
    output wire [1:0]              stage_shift,
    output wire                    scaled_load,
    output reg  [9:0]              twiddle_exponent,
    output wire [1:0]              leg,
    output wire                    window_select,
    output wire                    window_result,
    output wire [3:0]              window_shift,
    output wire                    p_bank,
    output wire                    q_bank,
    output wire                    average_select,
    output wire                    correction_select,
    output wire [5:0]              accumulate_shift,
    output reg                     restart,
    output wire                    average_active,
    input  wire                    scale_saturated,
    input  wire                    result_saturated,
    input  wire                    cross_saturated,
    input  wire                    term_saturated,
    input  wire                    sum_saturated
);

    localparam IDLE = 3'd0;
    localparam WINDOW = 3'd1;
    localparam WINDOW_DRAIN = 3'd2;
    localparam STAGES = 3'd3;
    localparam STAGE_DRAIN = 3'd4;
    localparam AVERAGE = 3'd5;
    localparam AVERAGE_DRAIN = 3'd6;

    reg [2:0]  state;
    reg [31:0] scale;
    reg [9:0]  count;         // window point or averaging bin
    reg [9:0]  base;          // write pointer at the first window read
    reg [2:0]  stage;
    reg [7:0]  butterfly_index;
    reg [1:0]  beat;
    reg [3:0]  drain;
    reg        sticky;

    // bank of a point: parity of the low bits of its base-4 digits
    function bank_of;
        input [9:0] point;
        begin
            bank_of = ^(point & 10'h155);
        end
    endfunction

    // first point of a butterfly: two zero bits at the digit of the stage
    function [9:0] first_point;
        input [7:0] index;
        input [2:0] stage_number;
        begin
            case (stage_number)
                3'd0: first_point = {2'b00, index};
                3'd1: first_point = {index[7:6], 2'b00, index[5:0]};
                3'd2: first_point = {index[7:4], 2'b00, index[3:0]};
                3'd3: first_point = {index[7:2], 2'b00, index[1:0]};
                default: first_point = {index, 2'b00};
            endcase
        end
    endfunction

    // bank address of point m, from the bank address of the first point
    function [8:0] leg_address;
        input [8:0] first;
        input [2:0] stage_number;
        input [1:0] m;
        begin
            case (stage_number)
                3'd0: leg_address = first | {m, 7'd0};
                3'd1: leg_address = first | {2'd0, m, 5'd0};
                3'd2: leg_address = first | {4'd0, m, 3'd0};
                3'd3: leg_address = first | {6'd0, m, 1'd0};
                default: leg_address = {first[8:1], m[1]};
            endcase
        end
    endfunction

    // twiddle power of the butterfly, in units of W^1
    function [7:0] twiddle_power;
        input [7:0] first;
        input [2:0] stage_number;
        begin
            case (stage_number)
                3'd0: twiddle_power = first[7:0];
                3'd1: twiddle_power = {first[5:0], 2'd0};
                3'd2: twiddle_power = {first[3:0], 4'd0};
                3'd3: twiddle_power = {first[1:0], 6'd0};
                default: twiddle_power = 8'd0;
            endcase
        end
    endfunction

    // base-4 digit reversal
    function [9:0] reversed;
        input [9:0] point;
        begin
            reversed = {point[1:0], point[3:2], point[5:4], point[7:6], point[9:8]};
        end
    endfunction

    // BAND SELECTION
    // The band index has room for eight bands. The vectors are padded with zeros
    // up to that size, so that an index past the last band reads a defined value.
    wire [79:0]  pointer_padded = {{(10*(8-NUM_BANDS)){1'b0}}, write_pointer};
    wire [255:0] scale_padded = {{(32*(8-NUM_BANDS)){1'b0}}, band_scale};

    // ISSUE
    wire       host_phase = &phase;
    wire       pending_here = |(write_pending & ({{(NUM_BANDS-1){1'b0}}, 1'b1} << band));
    wire [9:0] pointer_here = pointer_padded[10*band +: 10];
    wire       window_issue = (state == WINDOW) & ~host_phase & ~pending_here;
    wire       stage_issue = (state == STAGES) & (beat == 2'd0);
    wire       average_issue = (state == AVERAGE) & ~phase[0] & (phase != 4'd0);

    assign frame_read = window_issue;
    assign frame_address = (count == 10'd0) ? pointer_here : base + count;
    assign window_address = count[9] ? ~count[8:0] : count[8:0];

    wire [9:0] issue_first = first_point(butterfly_index, stage);
    wire       issue_bank = bank_of(issue_first);
    wire [8:0] issue_1 = leg_address(issue_first[9:1], stage, 2'd1);
    wire [8:0] issue_2 = leg_address(issue_first[9:1], stage, 2'd2);
    wire [8:0] issue_3 = leg_address(issue_first[9:1], stage, 2'd3);
    wire [9:0] p_point = reversed(count);
    wire [9:0] q_point = reversed(10'd0 - count);
    wire       p_point_bank = bank_of(p_point);
    wire       q_point_bank = bank_of(q_point);

    wire [9:0] issue_index = (state == STAGES) ? issue_first : count;

    // SEQUENCER
    wire last_count = (count == 10'd1023);
    wire last_bin = (count == 10'd511);
    wire last_butterfly = (butterfly_index == 8'd255) & (beat == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            band <= 3'd0;
            restart <= 1'b0;
            scale <= 32'd0;
            count <= 10'd0;
            base <= 10'd0;
            stage <= 3'd0;
            butterfly_index <= 8'd0;
            beat <= 2'd0;
            drain <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (go) begin
                        state <= WINDOW;
                        band <= go_band;
                        restart <= go_restart;
                        scale <= scale_padded[32*go_band +: 32];
                        count <= 10'd0;
                    end
                end
                WINDOW: begin
                    if (window_issue) begin
                        count <= count + 10'd1;
                        if (count == 10'd0) begin
                            base <= pointer_here;
                        end
                        if (last_count) begin
                            state <= WINDOW_DRAIN;
                            drain <= 4'd5;
                        end
                    end
                end
                WINDOW_DRAIN: begin
                    drain <= drain - 4'd1;
                    if (drain == 4'd0) begin
                        state <= STAGES;
                        stage <= 3'd0;
                        butterfly_index <= 8'd0;
                        beat <= 2'd0;
                    end
                end
                STAGES: begin
                    beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
                    if (beat == 2'd2) begin
                        butterfly_index <= butterfly_index + 8'd1;
                    end
                    if (last_butterfly) begin
                        stage <= stage + 3'd1;
                    end
                    if (last_butterfly && stage == 3'd4) begin
                        state <= STAGE_DRAIN;
                        drain <= 4'd8;
                        count <= 10'd0;
                    end
                end
                STAGE_DRAIN: begin
                    drain <= drain - 4'd1;
                    if (drain == 4'd0) begin
                        state <= AVERAGE;
                    end
                end
                AVERAGE: begin
                    if (average_issue) begin
                        count <= count + 10'd1;
                        if (last_bin) begin
                            state <= AVERAGE_DRAIN;
                            drain <= 4'd14;
                        end
                    end
                end
                default: begin   // AVERAGE_DRAIN
                    drain <= drain - 4'd1;
                    if (drain == 4'd0) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

    // ISSUE PIPELINE
    reg [6:1]  window_valid;
    reg [11:1] stage_valid;
    reg [15:1] average_valid;
    reg [9:0]  index_pipe [1:15];
    reg [2:0]  stage_pipe [1:11];
    reg [1:0]  bank_pipe [1:2];
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 6'd0;
            stage_valid <= 11'd0;
            average_valid <= 15'd0;
        end else begin
            window_valid <= {window_valid[5:1], window_issue};
            stage_valid <= {stage_valid[10:1], stage_issue};
            average_valid <= {average_valid[14:1], average_issue};
        end
    end

    // The index and stage pipes matter only while the engine is busy.
    always @(posedge engine_clk) begin
        index_pipe[1] <= issue_index;
        stage_pipe[1] <= stage;
        bank_pipe[1] <= {q_point_bank, p_point_bank};
        bank_pipe[2] <= bank_pipe[1];
        for (k = 2; k <= 15; k = k + 1) begin
            index_pipe[k] <= index_pipe[k-1];
        end
        for (k = 2; k <= 11; k = k + 1) begin
            stage_pipe[k] <= stage_pipe[k-1];
        end
    end

    // DATAPATH CONTROL
    assign swap = bank_of(index_pipe[2]);
    assign stage_shift = scale[4 + 2*stage_pipe[4] +: 2];
    assign scaled_load = stage_valid[4];
    assign leg = stage_valid[5] ? 2'd1 : (stage_valid[6] ? 2'd2 : 2'd3);
    assign window_select = window_valid[2];
    assign window_result = window_valid[5];
    assign window_shift = scale[3:0];
    assign p_bank = bank_pipe[2][0];
    assign q_bank = bank_pipe[2][1];
    assign average_select = average_valid[3] | average_valid[8];
    assign correction_select = average_valid[8];
    assign accumulate_shift = scale[21:16];
    assign average_active = average_issue | (|average_valid);

    reg [7:0] twiddle_step;
    wire [7:0] power_2 = twiddle_power(index_pipe[2][7:0], stage_pipe[2]);

    always @(posedge engine_clk) begin
        if (stage_valid[2]) begin
            twiddle_exponent <= {2'd0, power_2};
            twiddle_step <= power_2;
        end else begin
            twiddle_exponent <= twiddle_exponent + {2'd0, twiddle_step};
        end
    end

    // BANK PORTS
    wire [9:0] y0_point = index_pipe[7];
    wire       y0_bank = bank_of(y0_point);
    wire [8:0] y1_address = leg_address(index_pipe[10][9:1], stage_pipe[10], 2'd1);
    wire [8:0] y2_address = leg_address(index_pipe[10][9:1], stage_pipe[10], 2'd2);
    wire       y2_bank = bank_of(index_pipe[10]);
    wire [8:0] y3_address = leg_address(index_pipe[11][9:1], stage_pipe[11], 2'd3);
    wire       y3_bank = ~bank_of(index_pipe[11]);
    wire [9:0] window_point = index_pipe[6];
    wire       window_bank = bank_of(window_point);

    genvar x;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_bank
            wire read_first = stage_issue & (issue_bank == x);
            wire write_y2 = stage_valid[10] & (y2_bank == x);
            wire write_y1 = stage_valid[10] & (y2_bank != x);
            wire write_y3 = stage_valid[11] & (y3_bank == x);
            wire write_point = window_valid[6] & (window_bank == x);
            wire read_p = average_issue & (p_point_bank == x);
            wire write_y0 = stage_valid[7] & (y0_bank == x);
            wire read_q = average_issue & (q_point_bank == x);

            assign a_enable[x] = stage_issue | stage_valid[10] | write_y3 | write_point | read_p;
            assign a_write[x] = stage_valid[10] | write_y3 | write_point;
            assign a_delayed[x] = write_y1;
            assign a_address[9*x +: 9] = ({9{stage_issue & read_first}} & issue_first[9:1])
                                       | ({9{stage_issue & ~read_first}} & issue_1)
                                       | ({9{write_y2}} & y2_address)
                                       | ({9{write_y1}} & y1_address)
                                       | ({9{write_y3}} & y3_address)
                                       | ({9{write_point}} & window_point[9:1])
                                       | ({9{read_p}} & p_point[9:1]);

            assign b_enable[x] = stage_issue | write_y0 | read_q;
            assign b_write[x] = write_y0;
            assign b_address[9*x +: 9] = ({9{stage_issue & read_first}} & issue_2)
                                       | ({9{stage_issue & ~read_first}} & issue_3)
                                       | ({9{write_y0}} & y0_point[9:1])
                                       | ({9{read_q}} & q_point[9:1]);
        end
    endgenerate

    // ACCUMULATOR PORT
    assign accum_read = average_valid[6];
    assign accum_write = average_valid[15];
    assign accum_address = average_valid[15] ? index_pipe[15][8:0] : index_pipe[6][8:0];

    // SATURATION
    wire flagged = (window_valid[5] & result_saturated)
                 | (stage_valid[4] & scale_saturated)
                 | ((stage_valid[8] | stage_valid[9] | stage_valid[10]) & result_saturated)
                 | (average_valid[7] & cross_saturated)
                 | (average_valid[12] & term_saturated)
                 | (average_valid[14] & sum_saturated);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 1'b0;
        end else if (go & (state == IDLE)) begin
            sticky <= 1'b0;
        end else if (flagged) begin
            sticky <= 1'b1;
        end
    end

    assign saturated = sticky;

endmodule
