// Bin writer

module rdo_bin_writer (
    input clk,
    input rst_n,
    input hit_valid,
    input [31:0] hit_word,
    input [2:0] hit_bin,
    input [2:0] write_bin,
    input write_boundary,
    input flush,
    input clear,
    output dropped,
    output reg [10:0] closing_count,
    output reg [6:0] closing_written,
    output write_enable,
    output [8:0] write_address,
    output [31:0] write_data
);

reg input_valid;
reg [31:0] input_word;
reg [2:0] input_bin;

wire [87:0] bin_count;

wire [2:0] bin_age;
wire bin_reopens;
wire bin_open;
wire offered;
wire accepted;
wire [10:0] selected_count;
wire [10:0] closing_bin_count;
wire [2:0] closing_bin;

// Register the partition's word
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        input_valid <= 1'b0;
    end else begin
        input_valid <= hit_valid;
    end
end

always @(posedge clk) begin
    input_word <= hit_word;
    input_bin <= hit_bin;
end

// Check that the word's bin is open
// Bins write_bin - 3 to write_bin are open, the other four are closed.
assign bin_age = write_bin - input_bin;
assign bin_open = bin_age < 3'd4;

// Offer the word to its bin or drop it
// On a clear the merge counts the word in the input register itself, and it
// masks the drop there too, so that the clear never travels back to the merge.
// The counts take the clear last, as it arrives late from the far end of the chain.
assign offered = input_valid & ~flush & bin_open;
assign accepted = offered & ~clear;
assign dropped = input_valid & (flush | ~bin_open);

// Write the first 64 words offered to a bin
assign bin_reopens = write_boundary & (input_bin == write_bin);
assign selected_count = bin_reopens ? 11'd0 : bin_count[11*input_bin +: 11];
assign write_enable = accepted & ~|selected_count[10:6];
assign write_address = {input_bin, selected_count[5:0]};
assign write_data = input_word;

// Count the words offered to each bin
// A bin that opens again starts empty, because its old words were counted when it closed.
genvar bin;
generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : g_bin
        reg [10:0] count;
        wire hit_this_bin = offered & (input_bin == bin);
        wire reopen = write_boundary & (write_bin == bin);

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 11'd0;
            end else if (clear) begin
                count <= 11'd0;
            end else if (reopen) begin
                count <= {10'd0, hit_this_bin};
            end else if (hit_this_bin) begin
                count <= count + 11'd1;
            end
        end

        assign bin_count[11*bin +: 11] = count;
    end
endgenerate

// Keep the count of the bin that has just closed
// A clear empties it with the bins. The reload has counted its words already, and a
// reload that keeps the frame number skips the next capture.
assign closing_bin = write_bin ^ 3'b100;
assign closing_bin_count = bin_count[11*closing_bin +: 11];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        closing_count <= 11'd0;
        closing_written <= 7'd0;
    end else if (clear) begin
        closing_count <= 11'd0;
        closing_written <= 7'd0;
    end else if (write_boundary) begin
        closing_count <= closing_bin_count;
        closing_written <= |closing_bin_count[10:6] ? 7'd64 : {1'b0, closing_bin_count[5:0]};
    end
end

endmodule
