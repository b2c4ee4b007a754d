// Revati-RDO segment readout top

module revati_rdo (
    input clk,
    input rst_n,
    input [127:0] col_valid,
    output [127:0] col_ready,
    input [1791:0] col_addr,
    input chain_in_valid,
    input [3:0] chain_in_type,
    input [31:0] chain_in_data,
    input byp_in_valid,
    input [3:0] byp_in_type,
    input [31:0] byp_in_data,
    output chain_out_valid,
    output [3:0] chain_out_type,
    output [31:0] chain_out_data,
    output byp_out_valid,
    output [3:0] byp_out_type,
    output [31:0] byp_out_data,
    input ring_clk,
    input ring_rst_n,
    input ring_in_shift,
    input ring_in_update,
    input [7:0] ring_in_data,
    output ring_out_shift,
    output ring_out_update,
    output [7:0] ring_out_data,
    input ring_byp_in_shift,
    input ring_byp_in_update,
    input [7:0] ring_byp_in_data,
    input ring_byp_in_select,
    output ring_byp_out_shift,
    output ring_byp_out_update,
    output [7:0] ring_byp_out_data,
    output ring_byp_out_select,
    input scan_en,
    input [36:0] scan_in,
    output [36:0] scan_out
);

// Partition FIFO depth, kept equal to the default of rdo_quadrant
localparam FIFO_DEPTH = 4;

// Writers drop every word for this long after a timebase reload
localparam FLUSH_CYCLES = 32 * FIFO_DEPTH + 16;

wire clk_rst_n;
wire ring_rst_sync_n;

wire config_request;
wire config_acknowledge;
wire [133:0] hold_config;
wire chain_head;
wire chain_bypass;
wire [3:0] segment_id;
wire [127:0] col_mask;

wire [10:0] ts;
wire [15:0] header_frame;
wire header_enable;
wire slot_end;
wire [2:0] write_bin;
wire write_boundary;
wire timebase_load;
wire [15:0] timebase_load_frame;
wire locked;
wire accepting;

wire [127:0] quadrant_col_valid;
wire [127:0] quadrant_col_ready;
wire [3:0] hit_valid;
wire [127:0] hit_word;
wire [11:0] hit_bin;

wire bin_clear;
wire flush;
wire [3:0] dropped;
wire [43:0] closing_count;
wire [27:0] closing_written;
wire [3:0] write_enable;
wire [35:0] write_address;
wire [127:0] write_data;
wire [3:0] read_enable;
wire [35:0] read_address;
wire [127:0] read_data;
wire [3:0] reader_pop;
wire [127:0] reader_head;

wire direct_valid;
wire [3:0] direct_type;
wire [31:0] direct_data;
wire bypass_valid;
wire [3:0] bypass_type;
wire [31:0] bypass_data;
wire out_valid;
wire [3:0] out_type;
wire [31:0] out_data;

// Synchronize the resets
rdo_reset_sync u_reset_sync_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_en(scan_en),
    .rst_out_n(clk_rst_n)
);

rdo_reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .scan_en(scan_en),
    .rst_out_n(ring_rst_sync_n)
);

// Configuration ring and the settings in use
rdo_config_ring u_config_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .ring_in_data(ring_in_data),
    .ring_byp_in_shift(ring_byp_in_shift),
    .ring_byp_in_update(ring_byp_in_update),
    .ring_byp_in_data(ring_byp_in_data),
    .ring_byp_in_select(ring_byp_in_select),
    .ring_out_shift(ring_out_shift),
    .ring_out_update(ring_out_update),
    .ring_out_data(ring_out_data),
    .ring_byp_out_shift(ring_byp_out_shift),
    .ring_byp_out_update(ring_byp_out_update),
    .ring_byp_out_data(ring_byp_out_data),
    .ring_byp_out_select(ring_byp_out_select),
    .clk_domain_reset_n(clk_rst_n),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .hold_config(hold_config)
);

rdo_config_regs u_config_regs (
    .clk(clk),
    .rst_n(clk_rst_n),
    .ring_domain_reset_n(ring_rst_sync_n),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .hold_config(hold_config),
    .slot_boundary(slot_end),
    .timebase_set(locked),
    .chain_head(chain_head),
    .chain_bypass(chain_bypass),
    .segment_id(segment_id),
    .col_mask(col_mask)
);

// Timebase
rdo_timebase u_timebase (
    .clk(clk),
    .rst_n(clk_rst_n),
    .load(timebase_load),
    .load_frame(timebase_load_frame),
    .ts(ts),
    .header_frame(header_frame),
    .header_enable(header_enable),
    .slot_end(slot_end),
    .write_bin(write_bin),
    .write_boundary(write_boundary)
);

// Hold the column ports until the timebase is locked
assign quadrant_col_valid = col_valid & {128{accepting}};
assign col_ready = quadrant_col_ready & {128{accepting}};

// Quadrant partitions
rdo_quadrant u_quadrant0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .col_valid(quadrant_col_valid[31:0]),
    .col_ready(quadrant_col_ready[31:0]),
    .col_addr(col_addr[447:0]),
    .col_mask(col_mask[31:0]),
    .ts(ts),
    .hit_valid(hit_valid[0]),
    .hit_word(hit_word[31:0]),
    .hit_bin(hit_bin[2:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
);

rdo_quadrant u_quadrant1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .col_valid(quadrant_col_valid[63:32]),
    .col_ready(quadrant_col_ready[63:32]),
    .col_addr(col_addr[895:448]),
    .col_mask(col_mask[63:32]),
    .ts(ts),
    .hit_valid(hit_valid[1]),
    .hit_word(hit_word[63:32]),
    .hit_bin(hit_bin[5:3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
);

rdo_quadrant u_quadrant2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .col_valid(quadrant_col_valid[95:64]),
    .col_ready(quadrant_col_ready[95:64]),
    .col_addr(col_addr[1343:896]),
    .col_mask(col_mask[95:64]),
    .ts(ts),
    .hit_valid(hit_valid[2]),
    .hit_word(hit_word[95:64]),
    .hit_bin(hit_bin[8:6]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
);

rdo_quadrant u_quadrant3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .col_valid(quadrant_col_valid[127:96]),
    .col_ready(quadrant_col_ready[127:96]),
    .col_addr(col_addr[1791:1344]),
    .col_mask(col_mask[127:96]),
    .ts(ts),
    .hit_valid(hit_valid[3]),
    .hit_word(hit_word[127:96]),
    .hit_bin(hit_bin[11:9]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
);

// The flow stitches the top's own chains, so the RTL ties their outputs low
assign scan_out[36:32] = 5'b00000;

// Bin writers, SRAMs and readers, one set per quadrant
rdo_bin_writer u_bin_writer0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .hit_valid(hit_valid[0]),
    .hit_word(hit_word[31:0]),
    .hit_bin(hit_bin[2:0]),
    .write_bin(write_bin),
    .write_boundary(write_boundary),
    .flush(flush),
    .clear(bin_clear),
    .dropped(dropped[0]),
    .closing_count(closing_count[10:0]),
    .closing_written(closing_written[6:0]),
    .write_enable(write_enable[0]),
    .write_address(write_address[8:0]),
    .write_data(write_data[31:0])
);

rdo_bin_ram u_bin_ram0 (
    .clk(clk),
    .write_enable(write_enable[0]),
    .write_address(write_address[8:0]),
    .write_data(write_data[31:0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[8:0]),
    .read_data(read_data[31:0])
);

rdo_bin_reader u_bin_reader0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(slot_end),
    .start_bin(header_frame[2:0]),
    .start_count(closing_written[6:0]),
    .pop(reader_pop[0]),
    .head_word(reader_head[31:0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[8:0]),
    .read_data(read_data[31:0])
);

rdo_bin_writer u_bin_writer1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .hit_valid(hit_valid[1]),
    .hit_word(hit_word[63:32]),
    .hit_bin(hit_bin[5:3]),
    .write_bin(write_bin),
    .write_boundary(write_boundary),
    .flush(flush),
    .clear(bin_clear),
    .dropped(dropped[1]),
    .closing_count(closing_count[21:11]),
    .closing_written(closing_written[13:7]),
    .write_enable(write_enable[1]),
    .write_address(write_address[17:9]),
    .write_data(write_data[63:32])
);

rdo_bin_ram u_bin_ram1 (
    .clk(clk),
    .write_enable(write_enable[1]),
    .write_address(write_address[17:9]),
    .write_data(write_data[63:32]),
    .read_enable(read_enable[1]),
    .read_address(read_address[17:9]),
    .read_data(read_data[63:32])
);

rdo_bin_reader u_bin_reader1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(slot_end),
    .start_bin(header_frame[2:0]),
    .start_count(closing_written[13:7]),
    .pop(reader_pop[1]),
    .head_word(reader_head[63:32]),
    .read_enable(read_enable[1]),
    .read_address(read_address[17:9]),
    .read_data(read_data[63:32])
);

rdo_bin_writer u_bin_writer2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .hit_valid(hit_valid[2]),
    .hit_word(hit_word[95:64]),
    .hit_bin(hit_bin[8:6]),
    .write_bin(write_bin),
    .write_boundary(write_boundary),
    .flush(flush),
    .clear(bin_clear),
    .dropped(dropped[2]),
    .closing_count(closing_count[32:22]),
    .closing_written(closing_written[20:14]),
    .write_enable(write_enable[2]),
    .write_address(write_address[26:18]),
    .write_data(write_data[95:64])
);

rdo_bin_ram u_bin_ram2 (
    .clk(clk),
    .write_enable(write_enable[2]),
    .write_address(write_address[26:18]),
    .write_data(write_data[95:64]),
    .read_enable(read_enable[2]),
    .read_address(read_address[26:18]),
    .read_data(read_data[95:64])
);

rdo_bin_reader u_bin_reader2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(slot_end),
    .start_bin(header_frame[2:0]),
    .start_count(closing_written[20:14]),
    .pop(reader_pop[2]),
    .head_word(reader_head[95:64]),
    .read_enable(read_enable[2]),
    .read_address(read_address[26:18]),
    .read_data(read_data[95:64])
);

rdo_bin_writer u_bin_writer3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .hit_valid(hit_valid[3]),
    .hit_word(hit_word[127:96]),
    .hit_bin(hit_bin[11:9]),
    .write_bin(write_bin),
    .write_boundary(write_boundary),
    .flush(flush),
    .clear(bin_clear),
    .dropped(dropped[3]),
    .closing_count(closing_count[43:33]),
    .closing_written(closing_written[27:21]),
    .write_enable(write_enable[3]),
    .write_address(write_address[35:27]),
    .write_data(write_data[127:96])
);

rdo_bin_ram u_bin_ram3 (
    .clk(clk),
    .write_enable(write_enable[3]),
    .write_address(write_address[35:27]),
    .write_data(write_data[127:96]),
    .read_enable(read_enable[3]),
    .read_address(read_address[35:27]),
    .read_data(read_data[127:96])
);

rdo_bin_reader u_bin_reader3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(slot_end),
    .start_bin(header_frame[2:0]),
    .start_count(closing_written[27:21]),
    .pop(reader_pop[3]),
    .head_word(reader_head[127:96]),
    .read_enable(read_enable[3]),
    .read_address(read_address[35:27]),
    .read_data(read_data[127:96])
);

// Merge sequencer and chain registers
rdo_merge #(
    .FLUSH_CYCLES(FLUSH_CYCLES)
) u_merge (
    .clk(clk),
    .rst_n(clk_rst_n),
    .chain_head(chain_head),
    .chain_bypass(chain_bypass),
    .segment_id(segment_id),
    .direct_valid(direct_valid),
    .direct_type(direct_type),
    .direct_data(direct_data),
    .bypass_valid(bypass_valid),
    .bypass_type(bypass_type),
    .bypass_data(bypass_data),
    .out_valid(out_valid),
    .out_type(out_type),
    .out_data(out_data),
    .fine(ts[7:0]),
    .slot_end(slot_end),
    .header_frame(header_frame),
    .header_enable(header_enable),
    .timebase_load(timebase_load),
    .timebase_load_frame(timebase_load_frame),
    .locked(locked),
    .accepting(accepting),
    .hit_valid(hit_valid),
    .dropped(dropped),
    .closing_count(closing_count),
    .closing_written(closing_written),
    .bin_boundary(write_boundary),
    .bin_clear(bin_clear),
    .flush(flush),
    .reader_pop(reader_pop),
    .reader_head(reader_head)
);

rdo_chain_io u_chain_io (
    .clk(clk),
    .rst_n(clk_rst_n),
    .chain_in_valid(chain_in_valid),
    .chain_in_type(chain_in_type),
    .chain_in_data(chain_in_data),
    .byp_in_valid(byp_in_valid),
    .byp_in_type(byp_in_type),
    .byp_in_data(byp_in_data),
    .direct_valid(direct_valid),
    .direct_type(direct_type),
    .direct_data(direct_data),
    .bypass_valid(bypass_valid),
    .bypass_type(bypass_type),
    .bypass_data(bypass_data),
    .out_valid(out_valid),
    .out_type(out_type),
    .out_data(out_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_type(chain_out_type),
    .chain_out_data(chain_out_data),
    .byp_out_valid(byp_out_valid),
    .byp_out_type(byp_out_type),
    .byp_out_data(byp_out_data)
);

endmodule
