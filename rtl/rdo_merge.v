// Merge sequencer

module rdo_merge #(
    parameter FLUSH_CYCLES = 272
) (
    input clk,
    input rst_n,
    input chain_head,
    input chain_bypass,
    input [3:0] segment_id,
    input direct_valid,
    input [3:0] direct_type,
    input [31:0] direct_data,
    input bypass_valid,
    input [3:0] bypass_type,
    input [31:0] bypass_data,
    output out_valid,
    output [3:0] out_type,
    output [31:0] out_data,
    input [7:0] fine,
    input slot_end,
    input [15:0] header_frame,
    input header_enable,
    output timebase_load,
    output [15:0] timebase_load_frame,
    output reg locked,
    output accepting,
    input [3:0] hit_valid,
    input [3:0] dropped,
    input [43:0] closing_count,
    input [27:0] closing_written,
    input bin_boundary,
    output bin_clear,
    output reg flush,
    output [3:0] reader_pop,
    input [127:0] reader_head
);

localparam [3:0] TYPE_FRAME_HEADER = 4'h1;
localparam [3:0] TYPE_SEGMENT_HEADER = 4'h2;
localparam [3:0] TYPE_FRAME_TRAILER = 4'hf;
localparam [8:0] FLUSH_LENGTH = FLUSH_CYCLES;

// Words that fit behind a trailer in the upstream stage: this limit less its fine time
localparam [7:0] ROOM_LIMIT = 8'd253;

// Local sources, one-hot: segment header, quadrants 0 to 3, trailer
localparam [5:0] SOURCE_SEGMENT = 6'b000001;
localparam [5:0] SOURCE_TRAILER = 6'b100000;

// Add two counts with saturation at 65535, in 4-bit carry-select blocks
function [15:0] saturating_sum;
    input [15:0] first;
    input [15:0] second;
    reg [4:0] block_sum;
    reg [4:0] block_sum_carry;
    reg [15:0] sum;
    reg carry;
    integer block;
    begin
        sum = 16'h0000;
        carry = 1'b0;
        for (block = 0; block < 4; block = block + 1) begin
            block_sum = {1'b0, first[4*block +: 4]} + {1'b0, second[4*block +: 4]};
            block_sum_carry = {1'b0, first[4*block +: 4]} + {1'b0, second[4*block +: 4]} + 5'd1;
            sum[4*block +: 4] = carry ? block_sum_carry[3:0] : block_sum[3:0];
            carry = carry ? block_sum_carry[4] : block_sum[4];
        end
        saturating_sum = carry ? 16'hffff : sum;
    end
endfunction

reg awaiting;
reg frame_open;
reg take_local;
reg emitting;
reg [5:0] source;
reg [7:0] segment_count;
reg [7:0] words_left;
reg [7:0] words_sent;
reg [16:0] trailer_base;
reg [15:0] trailer_frame;
reg [15:0] drop_count;
reg [13:0] drop_increment;
reg [13:0] held_words;
reg [2:0] late_words;
reg [12:0] closing_total;
reg [8:0] closing_words;
reg [8:0] frame_words;
reg [8:0] flush_left;
reg closing_landing;
reg [12:0] closing_landed;
reg [12:0] waiting_0;
reg [12:0] waiting_1;
reg [12:0] waiting_2;
reg [12:0] waiting_3;
reg [3:0] waiting_valid;
reg [14:0] waiting_total;

wire upstream_valid;
wire [3:0] upstream_type;
wire [31:0] upstream_data;
wire upstream_live;
wire upstream_header;
wire upstream_trailer;
wire header_match;
wire local_cut;
wire reload;
wire head_start;
wire frame_start;
wire trailer_due;
wire local_start;
wire trailer_add;
wire emit_local;
wire advance;
wire pass;
wire pass_direct;
wire pass_bypass;
wire add_direct;
wire add_bypass;
wire [14:0] words_waiting;
wire [14:0] words_kept;
wire [12:0] waiting_0_next;
wire [12:0] waiting_1_next;
wire [12:0] waiting_2_next;
wire [12:0] waiting_3_next;
wire [3:0] waiting_valid_next;
wire [3:0] waiting_aged;
wire [16:0] drop_passed;
wire [15:0] drop_offered;
wire [15:0] direct_count;
wire [15:0] bypass_count;
wire [16:0] local_sum;
wire [15:0] local_count;
wire [31:0] segment_word;
wire [3:0] local_type;
wire [31:0] local_data;
wire [8:0] words_ready;
wire [7:0] fine_next;
wire slot_has_room;
wire [8:0] room;
wire [7:0] fitting;
wire [7:0] segment_count_next;
wire frame_ended;
wire frame_open_next;
wire take_local_next;
wire [27:0] quadrant_left;
wire [3:0] quadrant_nonzero;
wire [3:0] first_quadrant;
wire [3:0] current_quadrant;
wire [3:0] later_mask;
wire [3:0] later_nonzero;
wire [3:0] next_quadrant;
wire [5:0] first_source;
wire [5:0] next_source;
wire [6:0] current_left;
wire quadrant_last;
wire words_last;
wire trailer_sent;
wire [7:0] words_taken;
wire [3:0] late_dropped;
wire [2:0] late_next;
wire [2:0] arriving;
wire closing_next;
wire [12:0] closing_moved;
wire [16:0] drop_normal;
wire [16:0] drop_normal_cut;
wire [16:0] drop_reload;
wire [15:0] drop_kept;
wire [15:0] drop_kept_cut;
wire [15:0] drop_emptied;
wire locked_next;

// Pick the upstream stage
assign upstream_valid = chain_bypass ? bypass_valid : direct_valid;
assign upstream_type = chain_bypass ? bypass_type : direct_type;
assign upstream_data = chain_bypass ? bypass_data : direct_data;

// Decode the upstream word
// The chain head ignores its inputs, and an unlocked segment looks only for a header.
assign upstream_live = upstream_valid & ~chain_head;
assign upstream_header = upstream_live & (upstream_type == TYPE_FRAME_HEADER);
assign upstream_trailer = upstream_live & locked & (upstream_type == TYPE_FRAME_TRAILER);

// Check a header against the timebase
// Only the frame number is compared, so a header that is late within its frame
// matches and moves the slot phase.
assign header_match = upstream_data[15:0] == header_frame;
assign reload = upstream_header & locked & ~header_match;
assign head_start = chain_head & slot_end & header_enable;
assign frame_start = (upstream_header & locked & header_match) | head_start;

// Decide what the output register takes
// An upstream word always keeps its fixed latency, so it ends any local words still to send.
assign trailer_due = upstream_trailer & awaiting & ~emitting;
assign local_start = trailer_due & take_local;
assign trailer_add = trailer_due & ~take_local;
assign local_cut = emitting & upstream_live;
assign emit_local = emitting & ~upstream_live;
assign advance = emit_local | local_start;
assign pass = upstream_header | (upstream_live & locked & ~trailer_due);

// Keep the words of later bins out of a late trailer
// The drop count takes each closing bin's whole count. Those of bins closed since the
// frame started belong to later frames and wait for their own headers, until the bin
// opens again. A trailer that passes carries the count without them, and they stay in it.
assign words_waiting = frame_open ? 15'd0 : waiting_total;
assign drop_passed = {1'b0, drop_count} - {2'd0, words_waiting};
assign drop_offered = &drop_count ? 16'hffff : drop_passed[15:0];
assign words_kept = trailer_add ? words_waiting : 15'd0;

// Add this segment's drops to a trailer that passes in place
// These adders are the one exception to a bare select between the upstream stage and
// the output register. Each upstream stage has its own, so the bypass select stays
// out of the carry path.
assign direct_count = saturating_sum(direct_data[31:16], drop_offered);
assign bypass_count = saturating_sum(bypass_data[31:16], drop_offered);

// Add them to the trailer behind the local words
// The base holds the upstream count less the words sent, and the drop count still
// includes those words, so the sum is never negative.
assign local_sum = trailer_base + {1'b0, drop_count};
assign local_count = (&drop_count | local_sum[16]) ? 16'hffff : local_sum[15:0];

// Select the local word
assign segment_word = {4'h0, segment_id, 14'h0000, 2'b00, segment_count};

assign local_type = ({4{source[0]}} & TYPE_SEGMENT_HEADER)
                  | ({4{source[1]}} & 4'h4)
                  | ({4{source[2]}} & 4'h5)
                  | ({4{source[3]}} & 4'h6)
                  | ({4{source[4]}} & 4'h7)
                  | ({4{source[5]}} & TYPE_FRAME_TRAILER);

assign local_data = ({32{source[0]}} & segment_word)
                  | ({32{source[1]}} & reader_head[31:0])
                  | ({32{source[2]}} & reader_head[63:32])
                  | ({32{source[3]}} & reader_head[95:64])
                  | ({32{source[4]}} & reader_head[127:96])
                  | ({32{source[5]}} & {local_count, trailer_frame});

// Merge into the output register
// Apart from the trailer adder, only this select lies between the upstream stage at
// the left end and the output register at the right end, the block's longest one-cycle wire.
assign pass_direct = pass & ~chain_bypass;
assign pass_bypass = pass & chain_bypass;
assign add_direct = trailer_add & ~chain_bypass;
assign add_bypass = trailer_add & chain_bypass;

assign out_valid = pass | trailer_add | advance | head_start;

assign out_type = ({4{pass_direct | add_direct}} & direct_type)
                | ({4{pass_bypass | add_bypass}} & bypass_type)
                | ({4{advance}} & local_type)
                | ({4{head_start}} & TYPE_FRAME_HEADER);

assign out_data[15:0] = ({16{pass_direct | add_direct}} & direct_data[15:0])
                      | ({16{pass_bypass | add_bypass}} & bypass_data[15:0])
                      | ({16{advance}} & local_data[15:0])
                      | ({16{head_start}} & header_frame);

assign out_data[31:16] = ({16{pass_direct}} & direct_data[31:16])
                       | ({16{pass_bypass}} & bypass_data[31:16])
                       | ({16{add_direct}} & direct_count)
                       | ({16{add_bypass}} & bypass_count)
                       | ({16{advance}} & local_data[31:16]);

// Drive the timebase, the writers and the readers
assign timebase_load = upstream_header;
assign timebase_load_frame = upstream_data[15:0];
assign bin_clear = reload;
assign reader_pop = {4{emitting}} & source[4:1];

// Lock to the first header after reset
assign locked_next = locked | chain_head | upstream_header;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        locked <= 1'b0;
    end else begin
        locked <= locked_next;
    end
end

assign accepting = locked;

// Wait for the trailer of the last header
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        awaiting <= 1'b0;
    end else if (upstream_header) begin
        awaiting <= 1'b1;
    end else if (trailer_due) begin
        awaiting <= 1'b0;
    end
end

// Sum the counts of the bins that close at fine time 252
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        closing_total <= 13'd0;
        closing_words <= 9'd0;
    end else begin
        closing_total <= {2'b00, closing_count[10:0]}
                       + {2'b00, closing_count[21:11]}
                       + {2'b00, closing_count[32:22]}
                       + {2'b00, closing_count[43:33]};
        closing_words <= {2'b00, closing_written[6:0]}
                       + {2'b00, closing_written[13:7]}
                       + {2'b00, closing_written[20:14]}
                       + {2'b00, closing_written[27:21]};
    end
end

// Keep the frame's word count until the frame ends
// A second header of the same frame finds no words, so a bin is never read twice.
assign frame_ended = frame_open & (trailer_due | upstream_header);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        frame_words <= 9'd0;
    end else if (reload) begin
        frame_words <= 9'd0;
    end else if (slot_end) begin
        frame_words <= closing_words;
    end else if (frame_ended) begin
        frame_words <= 9'd0;
    end
end

// Size the segment for a trailer in the next cycle
// The segment header, its words and the trailer must all leave by fine time 255.
// A header restarts the fine time at 0 in the next cycle, also when it is late.
assign words_ready = slot_end ? closing_words : (frame_ended ? 9'd0 : frame_words);
assign fine_next = upstream_header ? 8'd0 : fine + 8'd1;
assign slot_has_room = fine_next < ROOM_LIMIT;
assign room = {1'b0, ROOM_LIMIT - fine_next};
assign fitting = (words_ready < room) ? words_ready[7:0] : room[7:0];
assign segment_count_next = slot_has_room ? fitting : 8'd0;

assign frame_open_next = ~reload & (frame_start | (frame_open & ~slot_end & ~trailer_due));
assign take_local_next = frame_open_next & (segment_count_next != 8'd0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        segment_count <= 8'd0;
        frame_open <= 1'b0;
        take_local <= 1'b0;
    end else begin
        segment_count <= segment_count_next;
        frame_open <= frame_open_next;
        take_local <= take_local_next;
    end
end

// Find the next quadrant with words
assign quadrant_nonzero[0] = |quadrant_left[6:0];
assign quadrant_nonzero[1] = |quadrant_left[13:7];
assign quadrant_nonzero[2] = |quadrant_left[20:14];
assign quadrant_nonzero[3] = |quadrant_left[27:21];
assign first_quadrant = quadrant_nonzero & (~quadrant_nonzero + 4'd1);

assign current_quadrant = source[4:1];
assign later_mask = {|current_quadrant[2:0], |current_quadrant[1:0], current_quadrant[0], 1'b0};
assign later_nonzero = quadrant_nonzero & later_mask;
assign next_quadrant = later_nonzero & (~later_nonzero + 4'd1);

// Fall back to the trailer if the counts ever disagree, so the sequence always ends
assign first_source = |first_quadrant ? {1'b0, first_quadrant, 1'b0} : SOURCE_TRAILER;
assign next_source = |next_quadrant ? {1'b0, next_quadrant, 1'b0} : SOURCE_TRAILER;

assign current_left = ({7{current_quadrant[0]}} & quadrant_left[6:0])
                    | ({7{current_quadrant[1]}} & quadrant_left[13:7])
                    | ({7{current_quadrant[2]}} & quadrant_left[20:14])
                    | ({7{current_quadrant[3]}} & quadrant_left[27:21]);
assign quadrant_last = current_left == 7'd1;
assign words_last = words_left == 8'd1;

// Step through segment header, quadrants and trailer
// A header, or any upstream word during the local words, ends a local frame still in progress.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        emitting <= 1'b0;
        source <= SOURCE_SEGMENT;
    end else if (upstream_header | local_cut) begin
        emitting <= 1'b0;
        source <= SOURCE_SEGMENT;
    end else if (head_start) begin
        emitting <= 1'b1;
        source <= take_local_next ? SOURCE_SEGMENT : SOURCE_TRAILER;
    end else if (advance) begin
        if (source[0]) begin
            emitting <= 1'b1;
            source <= first_source;
        end else if (source[5]) begin
            emitting <= 1'b0;
            source <= SOURCE_SEGMENT;
        end else if (words_last) begin
            source <= SOURCE_TRAILER;
        end else if (quadrant_last) begin
            source <= next_source;
        end
    end
end

// Count the words still to send and the words sent
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        words_left <= 8'd0;
        words_sent <= 8'd0;
    end else if (advance & source[0]) begin
        words_left <= segment_count;
        words_sent <= 8'd0;
    end else if (advance & |source[4:1]) begin
        words_left <= words_left - 8'd1;
        words_sent <= words_sent + 8'd1;
    end
end

genvar quadrant;
generate
    for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin : g_quadrant
        reg [6:0] left;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                left <= 7'd0;
            end else if (slot_end) begin
                left <= closing_written[7*quadrant +: 7];
            end else if (advance & source[1+quadrant]) begin
                left <= left - 7'd1;
            end
        end

        assign quadrant_left[7*quadrant +: 7] = left;
    end
endgenerate

// Keep the upstream trailer for the end of the local words
// The base is the upstream count less the words that follow the segment header.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        trailer_base <= 17'd0;
        trailer_frame <= 16'h0000;
    end else if (head_start) begin
        trailer_base <= 17'd0;
        trailer_frame <= header_frame;
    end else if (local_start) begin
        trailer_base <= {1'b0, upstream_data[31:16]} - {9'd0, segment_count};
        trailer_frame <= upstream_data[15:0];
    end else if (advance & source[0]) begin
        trailer_base <= 17'd0 - {9'd0, segment_count};
    end
end

// Count the words dropped since the last trailer
// A closing bin's words all count as dropped at the slot end, and the words sent from
// it are taken off in the trailer's base instead. Increments are summed one cycle
// ahead, so each update of the count is a single adder.
assign trailer_sent = trailer_add | (advance & source[5]);
assign late_dropped = dropped & {4{~reload}};
assign late_next = {2'b00, late_dropped[0]} + {2'b00, late_dropped[1]} + {2'b00, late_dropped[2]}
                 + {2'b00, late_dropped[3]};
assign closing_next = (fine == 8'd254) & ~timebase_load;
assign closing_moved = closing_next ? closing_total : 13'd0;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        late_words <= 3'd0;
        drop_increment <= 14'd0;
    end else begin
        late_words <= late_next;
        drop_increment <= reload ? 14'd0 : {11'd0, late_words} + {1'b0, closing_moved};
    end
end

// Follow the counts of the bins closed since the last frame started
// An entry is added when its count reaches the drop count, one cycle after the
// increment. A bin opens again four closings after it closed, so the oldest entry
// leaves at each bin boundary, and a trailer from the next cycle on counts its words.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        closing_landing <= 1'b0;
        closing_landed <= 13'd0;
    end else begin
        closing_landing <= closing_next & ~reload;
        closing_landed <= closing_moved;
    end
end

assign waiting_aged = {waiting_valid[3] & ~bin_boundary, waiting_valid[2:0]};
assign waiting_valid_next = (upstream_header | head_start) ? 4'b0000
                          : closing_landing ? {waiting_aged[2:0], 1'b1}
                          : waiting_aged;
assign waiting_0_next = closing_landing ? closing_landed : waiting_0;
assign waiting_1_next = closing_landing ? waiting_0 : waiting_1;
assign waiting_2_next = closing_landing ? waiting_1 : waiting_2;
assign waiting_3_next = closing_landing ? waiting_2 : waiting_3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        waiting_0 <= 13'd0;
        waiting_1 <= 13'd0;
        waiting_2 <= 13'd0;
        waiting_3 <= 13'd0;
        waiting_valid <= 4'b0000;
        waiting_total <= 15'd0;
    end else begin
        waiting_0 <= waiting_0_next;
        waiting_1 <= waiting_1_next;
        waiting_2 <= waiting_2_next;
        waiting_3 <= waiting_3_next;
        waiting_valid <= waiting_valid_next;
        waiting_total <= ({15{waiting_valid_next[0]}} & {2'b00, waiting_0_next})
                       + ({15{waiting_valid_next[1]}} & {2'b00, waiting_1_next})
                       + ({15{waiting_valid_next[2]}} & {2'b00, waiting_2_next})
                       + ({15{waiting_valid_next[3]}} & {2'b00, waiting_3_next});
    end
end

// Track every word that is held but not yet counted
// Words enter with the partitions' hit words and leave through the increment.
// A reload moves them all into the count at once.
assign arriving = {2'b00, hit_valid[0]} + {2'b00, hit_valid[1]} + {2'b00, hit_valid[2]} + {2'b00, hit_valid[3]};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        held_words <= 14'd0;
    end else if (reload) begin
        held_words <= {11'd0, arriving};
    end else begin
        held_words <= held_words + {11'd0, arriving} - drop_increment;
    end
end

// Update the count
// All sums come from registers, and the upstream word only selects among them. An
// upstream word that ends the local words takes the hit words already sent back out
// of the count, so only the words not sent are drops. A reloading header does the
// same while local words are going out.
assign words_taken = emitting ? words_sent : 8'd0;
assign drop_normal = {1'b0, drop_count} + {3'd0, drop_increment};
assign drop_normal_cut = drop_normal - {9'd0, words_sent};
assign drop_reload = {1'b0, drop_count} + {3'd0, held_words} - {9'd0, words_taken};
assign drop_kept = drop_normal[16] ? 16'hffff : drop_normal[15:0];
assign drop_kept_cut = (drop_normal[16] | &drop_count) ? 16'hffff : drop_normal_cut[15:0];
assign drop_emptied = (drop_reload[16] | &drop_count) ? 16'hffff : drop_reload[15:0];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        drop_count <= 16'd0;
    end else if (reload) begin
        drop_count <= drop_emptied;
    end else if (trailer_sent) begin
        drop_count <= {2'b00, drop_increment} + {1'b0, words_kept};
    end else if (local_cut) begin
        drop_count <= drop_kept_cut;
    end else begin
        drop_count <= drop_kept;
    end
end

// Flush the writers after a reload
// Words still queued in the partitions carry bins of the old numbering.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        flush_left <= 9'd0;
        flush <= 1'b0;
    end else if (reload) begin
        flush_left <= FLUSH_LENGTH;
        flush <= 1'b1;
    end else begin
        if (flush_left != 9'd0) begin
            flush_left <= flush_left - 9'd1;
        end
        flush <= flush_left > 9'd1;
    end
end

endmodule
