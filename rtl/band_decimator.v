// FIR decimators by 16 for bands 1 and up, sharing one multiplier-accumulator.
module band_decimator #(
    parameter integer NUM_BANDS = 4
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire [15:0]                  pair0_a,
    input  wire [15:0]                  pair0_b,
    input  wire                         pair0_valid,
    output reg  [NUM_BANDS-2:0]         band_valid,    // bit d is band d+1
    output wire [16*(NUM_BANDS-1)-1:0]  band_a,
    output wire [16*(NUM_BANDS-1)-1:0]  band_b,
    output reg                          band_sat,
    output reg                          band_sat_a,
    output reg                          band_sat_b
);

    localparam integer BANDS = NUM_BANDS - 1;

    reg  [4:0]              step;                 // 31 while idle
    reg  [BANDS-1:1]        pending;              // bit d: band d+1 has an input waiting
    reg                     slot_busy;
    reg  [2:0]              slot_band;
    reg  [6*BANDS-1:0]      counts;               // per band: block [5:4], position [3:0]
    reg                     finish;
    reg  signed [15:0]      coefficient_reg;
    reg  signed [15:0]      input_reg;
    reg                     fetch_valid;
    reg  [2:0]              fetch_band;
    reg                     fetch_last;
    reg                     fetch_side;
    reg  signed [24:0]      product;
    reg                     product_valid;
    reg  [2:0]              product_band;
    reg                     product_last;
    reg                     product_side;
    reg  signed [24:0]      sum_a;
    reg  signed [24:0]      sum_b;
    wire [2:0]              waiting_band;
    wire signed [31:0]      full_product;
    wire [25*BANDS-1:0]     heads;
    reg  signed [24:0]      head;
    wire signed [24:0]      total;
    wire [24:0]             tail;
    wire                    fetch_now;
    wire [2:0]              band_now;
    reg  [5:0]              count_now;
    wire [1:0]              tap;
    wire [5:0]              tap_index;
    wire [4:0]              rom_index;
    wire signed [15:0]      rom_value;
    reg  [15:0]             source_a;
    reg  [15:0]             source_b;
    wire                    load;
    wire [2:0]              load_band;
    wire signed [25:0]      rounded_a;
    wire signed [25:0]      rounded_b;
    wire                    saturated_a;
    wire                    saturated_b;
    wire [15:0]             result_a;
    wire [15:0]             result_b;
    integer                 d;

    // WINDOW SEQUENCE
    // Band 1 fetches in steps 0 to 7 and loads at step 10, the slot band in 16 to 23 and 26.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 5'd31;
        end else if (pair0_valid) begin
            step <= 5'd0;
        end else if (step != 5'd31) begin
            step <= step + 5'd1;
        end
    end

    assign fetch_now = (step[4:3] == 2'b00) | ((step[4:3] == 2'b10) & slot_busy);
    assign band_now = step[4] ? slot_band : 3'd0;
    assign load = finish & ((step == 5'd10) | ((step == 5'd26) & slot_busy));
    assign load_band = step[4] ? slot_band : 3'd0;

    always @(*) begin
        count_now = counts[5:0];
        source_a = pair0_a;
        source_b = pair0_b;
        for (d = 1; d < BANDS; d = d + 1) begin
            if (band_now == d[2:0]) begin
                count_now = counts[6*d +: 6];
                source_a = band_a[16*(d-1) +: 16];
                source_b = band_b[16*(d-1) +: 16];
            end
        end
    end

    // SLOT BAND AND WAITING INPUTS
    function [2:0] lowest_waiting;
        input [BANDS-1:1] waiting;
        integer j;
        begin
            lowest_waiting = 3'd0;
            for (j = BANDS - 1; j >= 1; j = j - 1) begin
                if (waiting[j]) begin
                    lowest_waiting = j[2:0];
                end
            end
        end
    endfunction

    assign waiting_band = lowest_waiting(pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= {(BANDS-1){1'b0}};
            slot_busy <= 1'b0;
            slot_band <= 3'd0;
        end else begin
            if (step == 5'd15) begin
                slot_busy <= |pending;
                slot_band <= waiting_band;
            end
            for (d = 1; d < BANDS; d = d + 1) begin
                if (load && (load_band + 3'd1 == d[2:0])) begin
                    pending[d] <= 1'b1;
                end else if ((step == 5'd15) && (waiting_band == d[2:0])) begin
                    pending[d] <= 1'b0;
                end
            end
        end
    end

    // INPUT COUNTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts <= {6*BANDS{1'b0}};
            finish <= 1'b0;
        end else begin
            if (fetch_now && (step[2:0] == 3'd7)) begin
                for (d = 0; d < BANDS; d = d + 1) begin
                    if (band_now == d[2:0]) begin
                        counts[6*d +: 6] <= counts[6*d +: 6] + 6'd1;
                    end
                end
                finish <= (count_now[3:0] == 4'd15);
            end else if (load) begin
                finish <= 1'b0;
            end
        end
    end

    // COEFFICIENT FETCH
    assign tap = step[1:0] - count_now[5:4];
    assign tap_index = {tap, ~count_now[3:0]};
    assign rom_index = tap_index[5] ? ~tap_index[4:0] : tap_index[4:0];

    band_coefficients u_coefficients (
        .index(rom_index),
        .coefficient(rom_value)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_reg <= 16'sd0;
            input_reg <= 16'sd0;
            fetch_valid <= 1'b0;
            fetch_band <= 3'd0;
            fetch_last <= 1'b0;
            fetch_side <= 1'b0;
        end else begin
            coefficient_reg <= rom_value;
            input_reg <= step[2] ? source_b : source_a;
            fetch_valid <= fetch_now;
            fetch_band <= band_now;
            fetch_last <= (tap == 2'd0) & (count_now[3:0] == 4'd15);
            fetch_side <= step[2];
        end
    end

    // PRODUCT
    assign full_product = input_reg * coefficient_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 25'sd0;
            product_valid <= 1'b0;
            product_band <= 3'd0;
            product_last <= 1'b0;
            product_side <= 1'b0;
        end else begin
            product <= {full_product[31], full_product[31:8]};
            product_valid <= fetch_valid;
            product_band <= fetch_band;
            product_last <= fetch_last;
            product_side <= fetch_side;
        end
    end

    // ACCUMULATION INTO THE RINGS
    always @(*) begin
        head = heads[24:0];
        for (d = 1; d < BANDS; d = d + 1) begin
            if (product_band == d[2:0]) begin
                head = heads[25*d +: 25];
            end
        end
    end

    assign total = head + product;
    assign tail = product_last ? 25'd0 : total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_a <= 25'sd0;
            sum_b <= 25'sd0;
        end else if (product_valid && product_last) begin
            if (product_side) begin
                sum_b <= total;
            end else begin
                sum_a <= total;
            end
        end
    end

    // ROUNDING AND SATURATION
    assign rounded_a = sum_a + 26'sd128;
    assign rounded_b = sum_b + 26'sd128;
    assign saturated_a = (rounded_a[25:23] != 3'b000) & (rounded_a[25:23] != 3'b111);
    assign saturated_b = (rounded_b[25:23] != 3'b000) & (rounded_b[25:23] != 3'b111);
    assign result_a = saturated_a ? {rounded_a[25], {15{~rounded_a[25]}}} : rounded_a[23:8];
    assign result_b = saturated_b ? {rounded_b[25], {15{~rounded_b[25]}}} : rounded_b[23:8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_valid <= {BANDS{1'b0}};
            band_sat <= 1'b0;
            band_sat_a <= 1'b0;
            band_sat_b <= 1'b0;
        end else begin
            for (d = 0; d < BANDS; d = d + 1) begin
                band_valid[d] <= load & (load_band == d[2:0]);
            end
            band_sat <= load & (saturated_a | saturated_b);
            band_sat_a <= load & saturated_a;
            band_sat_b <= load & saturated_b;
        end
    end

    // PER-BAND PARTIAL SUMS AND OUTPUTS
    genvar b;
    generate
        for (b = 0; b < BANDS; b = b + 1) begin : band
            wire        ring_clock;
            wire        output_clock;
            reg  [24:0] ring [0:7];
            reg  [15:0] value_a;
            reg  [15:0] value_b;
            integer     i;

            clock_gate u_ring_gate (
                .clk(clk),
                .enable(product_valid & (product_band == b)),
                .test_enable(scan_en),
                .gclk(ring_clock)
            );

            always @(posedge ring_clock or negedge rst_n) begin
                if (!rst_n) begin
                    for (i = 0; i < 8; i = i + 1) begin
                        ring[i] <= 25'd0;
                    end
                end else begin
                    for (i = 0; i < 7; i = i + 1) begin
                        ring[i] <= ring[i+1];
                    end
                    ring[7] <= tail;
                end
            end

            clock_gate u_output_gate (
                .clk(clk),
                .enable(load & (load_band == b)),
                .test_enable(scan_en),
                .gclk(output_clock)
            );

            always @(posedge output_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value_a <= 16'd0;
                    value_b <= 16'd0;
                end else begin
                    value_a <= result_a;
                    value_b <= result_b;
                end
            end

            assign heads[25*b +: 25] = ring[0];
            assign band_a[16*b +: 16] = value_a;
            assign band_b[16*b +: 16] = value_b;
        end
    endgenerate

endmodule
