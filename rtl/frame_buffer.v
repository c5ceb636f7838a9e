// Frame buffers of all bands with their write pointers and pair buffers.
module frame_buffer #(
    parameter NUM_BANDS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    mem_quiesce,
    input  wire                    host_phase,

    // BAND PAIRS
    input  wire [NUM_BANDS-1:0]    band_pair_valid,
    input  wire [16*NUM_BANDS-1:0] band_pair_a,
    input  wire [16*NUM_BANDS-1:0] band_pair_b,
    input  wire [NUM_BANDS-1:0]    band_hold,

    // ENGINE READ
    input  wire                    engine_read,
    input  wire [2:0]              engine_band,
    input  wire [9:0]              engine_address,

    // HOST ACCESS
    input  wire [NUM_BANDS-1:0]    host_select,
    input  wire                    host_write,
    input  wire [9:0]              host_address,
    input  wire [31:0]             host_write_data,

    output wire [32*NUM_BANDS-1:0] read_word,
    output wire [10*NUM_BANDS-1:0] write_pointer,
    output wire [NUM_BANDS-1:0]    write_pending,
    output wire [NUM_BANDS-1:0]    live_full
);

    wire [NUM_BANDS-1:0]    macro_enable;
    wire [NUM_BANDS-1:0]    macro_write;
    wire [10*NUM_BANDS-1:0] macro_address;
    wire [32*NUM_BANDS-1:0] macro_write_data;
    wire [32*NUM_BANDS-1:0] macro_read_data;

    genvar b;
    generate
        for (b = 0; b < NUM_BANDS; b = b + 1) begin : g_band
            reg        pending;
            reg [9:0]  pointer;
            reg [10:0] live_count;
            reg [31:0] pair_buffer;

            wire band_write = pending & ~host_phase;
            wire engine_here = engine_read & (engine_band == b);
            wire host_here = host_select[b];
            wire stored = band_write & ~mem_quiesce;

            // PAIR BUFFER AND POINTER
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                    pointer <= 10'd0;
                    live_count <= 11'd0;
                end else if (band_hold[b]) begin
                    pending <= 1'b0;
                    pointer <= 10'd0;
                    live_count <= 11'd0;
                end else begin
                    if (band_pair_valid[b]) begin
                        pending <= 1'b1;
                    end else if (stored) begin
                        pending <= 1'b0;
                    end
                    if (stored) begin
                        pointer <= pointer + 10'd1;
                    end
                    if (stored && !live_count[10]) begin
                        live_count <= live_count + 11'd1;
                    end
                end
            end

            // PAIR AND READ CLOCKS
            // The pair buffer loads only with a pair, and the read register only
            // in the cycle after an access, when the macro output can move.
            wire       pair_clock;
            wire       read_clock;
            reg        accessed;
            reg [31:0] read_register;

            clock_gate u_pair_gate (
                .clk(clk),
                .enable(band_pair_valid[b]),
                .test_enable(scan_en),
                .gclk(pair_clock)
            );

            always @(posedge pair_clock) begin
                pair_buffer <= {band_pair_b[16*b +: 16], band_pair_a[16*b +: 16]};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    accessed <= 1'b0;
                end else begin
                    accessed <= macro_enable[b];
                end
            end

            clock_gate u_read_gate (
                .clk(clk),
                .enable(accessed),
                .test_enable(scan_en),
                .gclk(read_clock)
            );

            always @(posedge read_clock) begin
                read_register <= macro_read_data[32*b +: 32];
            end

            assign read_word[32*b +: 32] = read_register;

            // MACRO PORT
            assign macro_enable[b] = (band_write | engine_here | host_here) & ~mem_quiesce;
            assign macro_write[b] = band_write | (host_here & host_write);
            assign macro_address[10*b +: 10] = band_write ? pointer : (engine_here ? engine_address : host_address);
            assign macro_write_data[32*b +: 32] = band_write ? pair_buffer : host_write_data;

            assign write_pointer[10*b +: 10] = pointer;
            assign write_pending[b] = pending;
            assign live_full[b] = live_count[10];
        end
    endgenerate

    sram_1p_1024x32 u_frame [NUM_BANDS-1:0] (
        .clk(clk),
        .enable(macro_enable),
        .write(macro_write),
        .address(macro_address),
        .write_data(macro_write_data),
        .read_data(macro_read_data)
    );

endmodule
