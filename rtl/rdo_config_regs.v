// Configuration registers

module rdo_config_regs (
    input clk,
    input rst_n,
    input ring_domain_reset_n,
    input config_request,
    output reg config_acknowledge,
    input [133:0] hold_config,
    input slot_boundary,
    input timebase_set,
    output reg chain_head,
    output reg chain_bypass,
    output reg [3:0] segment_id,
    output reg [127:0] col_mask
);

wire request_sync;
reg request_seen;
reg [2:0] capture_age;
reg [133:0] captured_config;
reg [5:0] pending_control;
reg control_pending;
wire ring_domain_running;
wire power_up_clear;

rdo_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(config_request),
    .data_out(request_sync)
);

// See the ring domain's reset in clk
// The ring reset is caught asynchronously and released after two clk edges, like the
// clk domain's own reset.
rdo_reset_sync u_reset_sync_ring_domain (
    .clk(clk),
    .rst_in_n(ring_domain_reset_n),
    .scan_en(1'b0),
    .rst_out_n(ring_domain_running)
);

// Clear the configuration in use only while both domains are in reset
// An rst_n alone keeps it, so it is in force from the first cycle after that reset.
// Both resets together, as at power-up, clear it at the clk edges during the reset.
assign power_up_clear = ~rst_n & ~ring_domain_running;

// Detect the rising request
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        request_seen <= 1'b0;
    end else begin
        request_seen <= request_sync;
    end
end

wire request_rise = request_sync & ~request_seen;

// Capture the holding register
always @(posedge clk) begin
    if (request_rise) begin
        captured_config <= hold_config;
    end
end

// Qualify the capture
// The holding register and the request can both change at once on a ring reset.
// A capture is used only if the synchronized request is still high two cycles
// later, which proves that the request was still open one cycle after the capture.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        capture_age <= 3'b000;
    end else begin
        capture_age <= {capture_age[1:0], request_rise};
    end
end

wire apply_config = capture_age[2] & request_sync;

// Acknowledge until the request falls
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        config_acknowledge <= 1'b0;
    end else if (apply_config) begin
        config_acknowledge <= 1'b1;
    end else if (!request_sync) begin
        config_acknowledge <= 1'b0;
    end
end

// Apply the masks at once
always @(posedge clk) begin
    if (power_up_clear) begin
        col_mask <= 128'b0;
    end else if (apply_config) begin
        col_mask <= captured_config[133:6];
    end
end

// Hold the frame settings for the next slot boundary
wire apply_control_now = apply_config & ~timebase_set;
wire apply_control_later = control_pending & (slot_boundary | ~timebase_set);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pending_control <= 6'b0;
        control_pending <= 1'b0;
    end else if (apply_config & timebase_set) begin
        pending_control <= captured_config[5:0];
        control_pending <= 1'b1;
    end else if (apply_control_now | apply_control_later) begin
        control_pending <= 1'b0;
    end
end

// Switch the frame settings
always @(posedge clk) begin
    if (power_up_clear) begin
        chain_head <= 1'b0;
        chain_bypass <= 1'b0;
        segment_id <= 4'h0;
    end else if (apply_control_now) begin
        chain_head <= captured_config[0];
        chain_bypass <= captured_config[1];
        segment_id <= captured_config[5:2];
    end else if (apply_control_later) begin
        chain_head <= pending_control[0];
        chain_bypass <= pending_control[1];
        segment_id <= pending_control[5:2];
    end
end

endmodule
