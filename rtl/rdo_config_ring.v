// Configuration ring

module rdo_config_ring (
    input ring_clk,
    input ring_rst_n,
    input ring_in_shift,
    input ring_in_update,
    input [7:0] ring_in_data,
    input ring_byp_in_shift,
    input ring_byp_in_update,
    input [7:0] ring_byp_in_data,
    input ring_byp_in_select,
    output reg ring_out_shift,
    output reg ring_out_update,
    output reg [7:0] ring_out_data,
    output reg ring_byp_out_shift,
    output reg ring_byp_out_update,
    output reg [7:0] ring_byp_out_data,
    output reg ring_byp_out_select,
    input clk_domain_reset_n,
    output reg config_request,
    input config_acknowledge,
    output [133:0] hold_config
);

localparam STAGES = 18;

reg [8*STAGES-1:0] stages;
reg hold_chain_head;
reg hold_chain_bypass;
reg hold_bypass_next;
reg [3:0] hold_segment_id;
reg [127:0] hold_col_mask;
reg request_pending;
reg hold_loaded;

wire [127:0] stage_col_mask;
wire acknowledge_sync;
wire clk_domain_running;
wire clk_domain_in_reset;

// Select the ring input
wire shift = ring_byp_in_select ? ring_byp_in_shift : ring_in_shift;
wire update = ring_byp_in_select ? ring_byp_in_update : ring_in_update;
wire [7:0] data = ring_byp_in_select ? ring_byp_in_data : ring_in_data;

// Shift one byte per command
always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
        stages <= {8*STAGES{1'b0}};
    end else if (shift) begin
        stages <= {stages[8*STAGES-9:0], data};
    end
end

// Forward the command and the byte shifted out
always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
        ring_out_shift <= 1'b0;
        ring_out_update <= 1'b0;
        ring_out_data <= 8'h00;
        ring_byp_out_shift <= 1'b0;
        ring_byp_out_update <= 1'b0;
        ring_byp_out_data <= 8'h00;
        ring_byp_out_select <= 1'b0;
    end else begin
        ring_out_shift <= shift;
        ring_out_update <= update;
        ring_out_data <= stages[8*STAGES-1:8*STAGES-8];
        ring_byp_out_shift <= shift;
        ring_byp_out_update <= update;
        ring_byp_out_data <= stages[8*STAGES-1:8*STAGES-8];
        ring_byp_out_select <= hold_bypass_next;
    end
end

// Gather the mask bytes, group 0 in stage 15
genvar byte_index;
generate
    for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : mask_byte
        assign stage_col_mask[8*byte_index+7:8*byte_index] = stages[8*(15-byte_index)+7:8*(15-byte_index)];
    end
endgenerate

// See the clk domain's reset in ring_clk
// A clk reset can be shorter than one ring_clk period, so it is caught asynchronously
// by a reset synchronizer and only then synchronized as data.
rdo_reset_sync u_reset_sync_clk_domain (
    .clk(ring_clk),
    .rst_in_n(clk_domain_reset_n),
    .scan_en(1'b0),
    .rst_out_n(clk_domain_running)
);

rdo_sync u_sync_clk_domain_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(~clk_domain_running),
    .data_out(clk_domain_in_reset)
);

rdo_sync u_sync_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(config_acknowledge),
    .data_out(acknowledge_sync)
);

// Accept an update while no request is open
wire update_accepted = update & ~config_request;
wire open_request = (update_accepted | request_pending) & ~config_request & ~acknowledge_sync & ~clk_domain_in_reset;

// Copy the stages into the holding register
always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
        hold_chain_head <= 1'b0;
        hold_chain_bypass <= 1'b0;
        hold_bypass_next <= 1'b0;
        hold_segment_id <= 4'h0;
        hold_col_mask <= 128'b0;
    end else if (update_accepted) begin
        hold_chain_head <= stages[8*17];
        hold_chain_bypass <= stages[8*17+1];
        hold_bypass_next <= stages[8*17+2];
        hold_segment_id <= stages[8*16+3:8*16];
        hold_col_mask <= stage_col_mask;
    end
end

// Note whether the holding register was loaded since the ring reset
always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
        hold_loaded <= 1'b0;
    end else if (update_accepted) begin
        hold_loaded <= 1'b1;
    end
end

// Run the request side of the handshake
// While the clk domain is in reset the request stays closed and a reload is kept
// pending, so the request that opens when the reset ends carries the latest update.
// A holding register cleared by a ring reset and not loaded since is not reloaded,
// because the clk domain keeps its configuration in use through its own reset.
always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
        config_request <= 1'b0;
        request_pending <= 1'b0;
    end else if (clk_domain_in_reset) begin
        config_request <= 1'b0;
        request_pending <= hold_loaded | update_accepted;
    end else if (open_request) begin
        config_request <= 1'b1;
        request_pending <= 1'b0;
    end else begin
        if (acknowledge_sync) begin
            config_request <= 1'b0;
        end
        if (update_accepted) begin
            request_pending <= 1'b1;
        end
    end
end

assign hold_config = {hold_col_mask, hold_segment_id, hold_chain_bypass, hold_chain_head};

endmodule
