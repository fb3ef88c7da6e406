// Latency offset at the macro pins

`timescale 1ns/1ps

module latency_offset_tb;
  import qep_model_pkg::*;

  // intervals that the interface gives around the read-to-write latency
  localparam int READ_LEAD = 3;
  localparam int PORT_TAIL = 2;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_APPLY = 4'h3;
  localparam logic [3:0] OP_REPLY = 4'h4;

  localparam logic [3:0] ALU_PASS = 4'd0;
  localparam logic [3:0] ALU_AND = 4'd3;
  localparam logic [3:0] ALU_LT = 4'd8;
  localparam logic [3:0] ALU_GT = 4'd10;

  // source code that always gives 0
  localparam int ZERO_CODE = 7;

  class chunk_record;
    int number;
    int setting;
    chunk_model model;
    longint accept_edge;
    bit measure;
    int first_row;
    longint read_edge [ROWS];
    longint write_edge [ROWS];
    longint appear_edge;
    int beats;
    int next_row;
  endclass

  class setting_record;
    string name;
    logic [15:0] word [WORDS];
    int chunks;
    int rows_written;
    int interval_low;
    int interval_high;
    int measured;
    int port_low;
    int port_high;
    int offset_low;
    int offset_high;

    function new(string setting_name);
      name = setting_name;
      for (int address = 0; address < WORDS; address++)
        word[address] = 16'h0;
      chunks = 0;
      rows_written = 0;
      interval_low = 1000;
      interval_high = -1000;
      measured = 0;
      port_low = 1000;
      port_high = -1000;
      offset_low = 1000;
      offset_high = -1000;
    endfunction

    function void set_alu(int stage, int cell_index, logic [3:0] operation, bit use_constant, int a,
                          logic [31:0] constant = 32'h0);
      int base;
      base = cell_address(stage, cell_index, 0);
      word[base] = 16'(a & 15);
      word[base + 1] = 16'(operation) | (16'(use_constant) << 5);
      word[base + 2] = constant[15:0];
      word[base + 3] = constant[31:16];
    endfunction
  endclass

  // pins
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  logic         in_tready;
  logic [255:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic [1:0]   out_tuser;
  logic         out_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  qep dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .out_tready     (out_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // macro pins of both column-buffer sets and the output buffer
  wire [1:0][7:0]       cbuf_enable;
  wire [1:0][7:0]       cbuf_write;
  wire [1:0][7:0][7:0]  cbuf_address;
  wire [1:0][7:0][31:0] cbuf_read_data;
  wire [3:0]            obuf_write;
  wire [31:0]           obuf_lane0;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign cbuf_enable[s][b] = dut.u_cbuf.sram_set[s].sram_bank[b].u_sram.u_macro.ce_in;
      assign cbuf_write[s][b] = dut.u_cbuf.sram_set[s].sram_bank[b].u_sram.u_macro.we_in;
      assign cbuf_address[s][b] = dut.u_cbuf.sram_set[s].sram_bank[b].u_sram.u_macro.addr_in;
      assign cbuf_read_data[s][b] = dut.u_cbuf.sram_set[s].sram_bank[b].u_sram.u_macro.rd_out;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_entries
    assign obuf_write[b] = dut.u_obuf.g_bank[b].u_entries.u_macro.wen_in;
  end

  assign obuf_lane0 = dut.u_obuf.g_bank[0].u_entries.u_macro.wdata_in[31:0];

  // run state
  int errors = 0;
  int expected_offset = 5;
  int ready_percent = 100;
  bit checks_on = 1'b0;
  longint core_edge = 0;
  bit [31:0] random_state = 32'h2545f491;

  function automatic void error(string message);
    errors++;
    $display("latency offset: FAIL at edge %0d: %s", core_edge, message);
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // Tag every row in column 0, which output lane 0 carries in every setting
  // here. The other columns hold the row in their low byte for the filters.
  function automatic logic [31:0] page_value(int chunk, int row, int column);
    if (column == 0)
      return {8'ha5, 8'(chunk), 8'(row), 8'h5a};
    return {4'h1, 4'(column), 8'(chunk), 8'(~row), 8'(row)};
  endfunction

  function automatic bit is_tag(logic [31:0] value);
    return !$isunknown(value) && value[31:24] == 8'ha5 && value[7:0] == 8'h5a;
  endfunction

  always #0.5 core_clk = !core_clk;

  initial begin
    #1.37;
    forever #2.004 ring_clk = !ring_clk;
  end

  always @(posedge core_clk)
    core_edge++;

  // chunks in order of arrival
  chunk_record chunks [$];
  setting_record settings [$];
  int active = 0;
  int input_beats = 0;
  int pages_sent = 0;
  int out_chunk = 0;
  longint last_output_edge = 0;

  function automatic chunk_record find_chunk(logic [7:0] number);
    for (int i = chunks.size() - 1; i >= 0; i--)
      if (8'(chunks[i].number) == number)
        return chunks[i];
    return null;
  endfunction

  function automatic void chunk_complete();
    chunk_record item;
    item = new;
    item.number = chunks.size();
    item.setting = active;
    item.model = new;
    item.model.set_words(settings[active].word);
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++)
        item.model.column[row][column] = page_value(item.number, row, column);
    item.model.run();
    if (item.model.unknown_decisions() != 0)
      error($sformatf("setting %s leaves %0d keep decisions open", settings[active].name,
                      item.model.unknown_decisions()));
    item.first_row = ROWS - 1;
    for (int row = ROWS - 1; row >= 0; row--)
      if (item.model.keep[row] == KEEP)
        item.first_row = row;
    item.accept_edge = core_edge;
    item.measure = out_chunk == chunks.size() && last_output_edge < core_edge;
    for (int row = 0; row < ROWS; row++) begin
      item.read_edge[row] = 0;
      item.write_edge[row] = 0;
    end
    item.beats = 0;
    item.next_row = 0;
    settings[active].chunks++;
    chunks.push_back(item);
  endfunction

  // macro side: pins seen now are taken at the next edge
  bit read_pending = 1'b0;
  int read_set = 0;
  int read_row = 0;
  longint read_at = 0;

  function automatic void take_read_data();
    logic [31:0] tag;
    chunk_record item;
    tag = cbuf_read_data[read_set][read_row % 8];
    if (!is_tag(tag)) begin
      error($sformatf("set %0d row %0d read without a tag: %08h", read_set, read_row, tag));
      return;
    end
    if (int'(tag[15:8]) != read_row)
      error($sformatf("set %0d read address gives row %0d, data row %0d", read_set, read_row, tag[15:8]));
    item = find_chunk(tag[23:16]);
    if (item == null) begin
      error($sformatf("read of chunk %0d, which never went in", tag[23:16]));
      return;
    end
    if (item.read_edge[read_row] != 0)
      error($sformatf("chunk %0d row %0d read twice", item.number, read_row));
    item.read_edge[read_row] = read_at;
  endfunction

  function automatic void see_reads();
    int sets_reading;
    logic [7:0] address;
    sets_reading = 0;
    for (int s = 0; s < 2; s++) begin
      if (!(cbuf_enable[s] !== '0 && cbuf_write[s] === '0))
        continue;
      sets_reading++;
      if (cbuf_enable[s] !== '1) begin
        error($sformatf("set %0d read with bank enables %b", s, cbuf_enable[s]));
        continue;
      end
      address = cbuf_address[s][0];
      read_row = {address[4:0], 3'(3'd0 - address[7:5])};
      for (int b = 0; b < 8; b++)
        if (cbuf_address[s][b] !== {3'(b) - read_row[2:0], read_row[7:3]})
          error($sformatf("set %0d bank %0d address %02h for row %0d", s, b, cbuf_address[s][b], read_row));
      read_set = s;
      read_at = core_edge + 1;
      read_pending = 1;
    end
    if (sets_reading > 1)
      error("both column-buffer sets read at one edge");
  endfunction

  function automatic void see_write();
    chunk_record item;
    int row;
    if (obuf_write !== 4'b1111) begin
      error($sformatf("output buffer write enables %b", obuf_write));
      return;
    end
    item = null;
    if (is_tag(obuf_lane0)) begin
      item = find_chunk(obuf_lane0[23:16]);
      row = int'(obuf_lane0[15:8]);
      if (item == null) begin
        error($sformatf("buffer write of chunk %0d, which never went in", obuf_lane0[23:16]));
        return;
      end
    end else if (obuf_lane0 === 32'h0) begin
      // a dropped row 255 writes a marker of zeros
      row = ROWS - 1;
      foreach (chunks[i])
        if (item == null && chunks[i].read_edge[row] != 0 && chunks[i].write_edge[row] == 0)
          item = chunks[i];
      if (item == null || item.model.keep[row] != DROP) begin
        error("marker written with no dropped row 255 read before it");
        return;
      end
    end else begin
      error($sformatf("buffer write without a tag: %08h", obuf_lane0));
      return;
    end
    if (item.read_edge[row] == 0)
      error($sformatf("chunk %0d row %0d written before its read", item.number, row));
    else if (item.write_edge[row] != 0)
      error($sformatf("chunk %0d row %0d written twice", item.number, row));
    else if (item.model.keep[row] != KEEP && is_tag(obuf_lane0))
      error($sformatf("chunk %0d row %0d written, but the filter drops it", item.number, row));
    item.write_edge[row] = core_edge + 1;
  endfunction

  always @(negedge core_clk) begin : macro_side
    if (checks_on) begin
      if (read_pending) begin
        take_read_data();
        read_pending = 0;
      end
      see_reads();
      if (obuf_write !== 4'b0000)
        see_write();
    end
  end

  // check a chunk that has left, at the macro pins and at the ports
  function automatic void judge_chunk(chunk_record item);
    setting_record setting;
    int interval;
    int row;
    int port;
    int lead;
    int tail;
    int offset;
    setting = settings[item.setting];
    for (row = 0; row < ROWS; row++) begin
      if (item.read_edge[row] == 0) begin
        error($sformatf("chunk %0d row %0d never read", item.number, row));
        return;
      end
      if (item.model.keep[row] != KEEP && row != ROWS - 1) begin
        if (item.write_edge[row] != 0)
          error($sformatf("chunk %0d row %0d dropped but written", item.number, row));
        continue;
      end
      if (item.write_edge[row] == 0) begin
        error($sformatf("chunk %0d row %0d never written", item.number, row));
        return;
      end
      interval = int'(item.write_edge[row] - item.read_edge[row]);
      setting.rows_written++;
      if (interval < setting.interval_low)
        setting.interval_low = interval;
      if (interval > setting.interval_high)
        setting.interval_high = interval;
      if (interval != READ_TO_WRITE)
        error($sformatf("chunk %0d row %0d: read to buffer write %0d cycles at the macro pins, expected %0d",
                        item.number, row, interval, READ_TO_WRITE));
    end
    if (!item.measure) begin
      $display("cycle %0d: chunk %0d, %s: checked at the macro pins only, the block was busy", core_edge,
               item.number, setting.name);
      return;
    end

    // the bench's port figure, and the same row at the macro pins
    row = item.first_row;
    interval = int'(item.write_edge[row] - item.read_edge[row]);
    port = int'(item.appear_edge - item.accept_edge) - row;
    lead = int'(item.read_edge[row] - item.accept_edge) - row;
    tail = int'(item.appear_edge - item.write_edge[row]);
    offset = port - interval;
    $display("cycle %0d: chunk %0d, %s: row %0d read at edge %0d, written at edge %0d (%0d cycles); ", core_edge,
             item.number, setting.name, row, item.read_edge[row], item.write_edge[row], interval,
             "last beat at edge %0d, row on the port at edge %0d; ", item.accept_edge, item.appear_edge,
             "port %0d - 5 = %0d, offset %0d (%0d + %0d)", port, port - 5, offset, lead, tail);
    setting.measured++;
    if (port < setting.port_low)
      setting.port_low = port;
    if (port > setting.port_high)
      setting.port_high = port;
    if (offset < setting.offset_low)
      setting.offset_low = offset;
    if (offset > setting.offset_high)
      setting.offset_high = offset;
    if (offset != expected_offset)
      error($sformatf("chunk %0d row %0d: port figure %0d less the macro interval %0d is %0d, expected offset %0d",
                      item.number, row, port, interval, offset, expected_offset));
    if (lead != READ_LEAD)
      error($sformatf("chunk %0d: row %0d read %0d cycles after the last beat, expected %0d", item.number, row,
                      lead + row, READ_LEAD + row));
    if (tail != PORT_TAIL)
      error($sformatf("chunk %0d: row %0d on the port %0d cycles after its buffer write, expected %0d",
                      item.number, row, tail, PORT_TAIL));
  endfunction

  // each beat carries the next row that the filter keeps, then the end beat
  function automatic void take_output(logic [255:0] data, logic last, logic [1:0] user, longint appear);
    chunk_record item;
    int row;
    last_output_edge = core_edge;
    if (out_chunk >= chunks.size()) begin
      error("output beat with no chunk expected");
      return;
    end
    item = chunks[out_chunk];
    if (item.beats == 0)
      item.appear_edge = appear;
    item.beats++;
    row = item.next_row;
    while (row < ROWS - 1 && item.model.keep[row] != KEEP)
      row++;
    if (row == ROWS - 1 && item.model.keep[row] != KEEP) begin
      if (last !== 1'b1 || user !== 2'b00 || data !== '0)
        error($sformatf("chunk %0d: expected the marker of a dropped row 255, got last %b user %b", item.number,
                        last, user));
    end else if (last !== (row == ROWS - 1) || user !== 2'b01 || data[31:0] !== page_value(item.number, row, 0)) begin
      error($sformatf("chunk %0d: expected row %0d, got last %b user %b lane 0 %08h", item.number, row, last, user,
                      data[31:0]));
    end
    item.next_row = row + 1;
    if (last === 1'b1 || item.next_row >= ROWS) begin
      out_chunk++;
      judge_chunk(item);
    end
  endfunction

  // stream side: transfers at the edge just passed, then the next inputs
  logic [255:0] in_queue [$];
  bit           in_presenting = 1'b0;
  bit           in_ready_seen = 1'b0;
  bit           out_ready_driven = 1'b1;
  bit           out_seen_valid = 1'b0;
  logic [255:0] out_seen_data = '0;
  logic         out_seen_last = 1'b0;
  logic [1:0]   out_seen_user = 2'b00;
  longint       out_seen_appear = 0;

  always @(negedge core_clk) begin : stream_side
    bit in_taken;
    bit out_taken;
    bit held_over;
    in_taken = in_presenting && in_ready_seen;
    out_taken = out_seen_valid && out_ready_driven;
    if (checks_on && in_taken) begin
      input_beats++;
      if (input_beats % ROWS == 0)
        chunk_complete();
    end
    if (checks_on && out_taken)
      take_output(out_seen_data, out_seen_last, out_seen_user, out_seen_appear);

    held_over = out_seen_valid && !out_taken;
    if (checks_on && out_tvalid === 1'b1 && !held_over)
      out_seen_appear = core_edge;
    out_seen_valid = checks_on && out_tvalid === 1'b1;
    out_seen_data = out_tdata;
    out_seen_last = out_tlast;
    out_seen_user = out_tuser;
    in_ready_seen = checks_on && in_tready === 1'b1;

    if (in_taken)
      in_presenting = 0;
    if (!in_presenting && in_queue.size() > 0) begin
      in_tdata = in_queue.pop_front();
      in_tlast = in_queue.size() % ROWS == 0;
      in_presenting = 1;
    end
    in_tvalid = in_presenting;
    out_ready_driven = ready_percent >= 100 || random_below(100) < ready_percent;
    out_tready = out_ready_driven;
  end

  task automatic send_page();
    logic [255:0] beat;
    int number;
    number = pages_sent;
    pages_sent++;
    for (int k = 0; k < ROWS; k++) begin
      for (int i = 0; i < 8; i++)
        beat[32 * i +: 32] = page_value(number, 8 * (k % 32) + i, k / 32);
      in_queue.push_back(beat);
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((in_queue.size() > 0 || in_presenting || out_chunk < chunks.size()) && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 40000)
      error($sformatf("stream did not drain: %0d beats to send, %0d chunks out of %0d", in_queue.size(), out_chunk,
                      chunks.size()));
    repeat (4) @(negedge core_clk);
  endtask

  // ring: one frame a ring cycle, and the replies that come back
  logic [31:0] ring_queue [$];
  logic [15:0] shadow [WORDS];
  logic [31:0] last_reply = '0;
  int replies = 0;

  always @(negedge ring_clk) begin : ring_side
    if (ring_out_valid === 1'b1 && ring_out_data[27:24] == OP_REPLY) begin
      last_reply = ring_out_data;
      replies++;
    end
    if (ring_queue.size() > 0) begin
      ring_in_data = ring_queue.pop_front();
      ring_in_valid = ring_in_data != '0;
    end else begin
      ring_in_data = '0;
      ring_in_valid = 1'b0;
    end
  end

  task automatic ring_gap(int cycles);
    repeat (cycles) ring_queue.push_back('0);
  endtask

  task automatic ring_drained();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
  endtask

  // write the words that differ, apply, and poll until the status shows it
  task automatic load_setting(int index);
    int writes;
    bit applied;
    writes = 0;
    for (int address = 0; address < WORDS; address++)
      if (writable(address) && (settings[index].word[address] & word_mask(address)) != shadow[address]) begin
        shadow[address] = settings[index].word[address] & word_mask(address);
        ring_queue.push_back({4'h0, OP_WRITE, 8'(address), settings[index].word[address]});
        writes++;
      end
    ring_queue.push_back({4'h0, OP_APPLY, 8'h00, 16'h0});
    ring_gap(4);
    ring_drained();
    last_reply = '0;
    applied = 0;
    for (int attempt = 0; attempt < 60 && !applied; attempt++) begin
      ring_queue.push_back({4'h0, OP_READ, 8'(STATUS), 16'h0});
      ring_gap(7);
      ring_drained();
      if (last_reply[28] && last_reply[23:16] == 8'(STATUS)) begin
        applied = last_reply[0];
        if (last_reply[2] || last_reply[29])
          error($sformatf("status reply %08h shows a refused write", last_reply));
      end
    end
    if (!applied)
      error($sformatf("setting %s never applied", settings[index].name));
    active = index;
    $display("cycle %0d: setting %s applied after %0d writes", core_edge, settings[index].name, writes);
  endtask

  // settings: every row, filters on a stage-4 cell and on a tap, a dropped row 255, nothing kept
  function automatic void make_settings();
    setting_record setting;

    setting = new("every row");
    settings.push_back(setting);

    setting = new("rows above 100");
    setting.set_alu(1, 1, ALU_AND, 1, 1, 32'hff);
    setting.set_alu(2, 1, ALU_GT, 1, 1, 32'd100);
    setting.set_alu(3, 1, ALU_PASS, 0, 1);
    setting.set_alu(4, 1, ALU_PASS, 0, 1);
    setting.word[PREDICATE] = 16'h0011;
    settings.push_back(setting);

    // column 1 reaches the predicate through a matched tap (delay 12), the
    // other pairs run at 31, 19 and 0 into lanes that only the output shows
    setting = new("odd rows through a tap");
    setting.word[cell_address(1, 0, 0)] = 16'h0032;
    setting.set_alu(1, 1, ALU_AND, 1, 4, 32'hffff);
    setting.set_alu(2, 1, ALU_PASS, 0, 8 + 2);
    setting.word[LANE_SOURCE + 0] = 16'd1;
    setting.word[LANE_SOURCE + 2] = 16'd8;
    setting.word[LANE_SOURCE + 3] = 16'd9;
    setting.word[LANE_SOURCE + 4] = 16'd6;
    setting.word[LANE_SOURCE + 6] = 16'd17;
    setting.word[PAIR_DELAY + 0] = 16'd12;
    setting.word[PAIR_DELAY + 1] = 16'd31;
    setting.word[PAIR_DELAY + 2] = 16'd19;
    setting.word[PAIR_DELAY + 3] = 16'd0;
    setting.word[OUT_LANE + 1] = 16'd2;
    setting.word[OUT_LANE + 2] = 16'd8 + 2;
    setting.word[OUT_LANE + 3] = 16'd8 + 4;
    setting.word[OUT_LANE + 4] = 16'd8 + 6;
    setting.word[PREDICATE] = 16'h0018;
    settings.push_back(setting);

    setting = new("rows below 200");
    setting.set_alu(1, 1, ALU_AND, 1, 1, 32'hff);
    setting.set_alu(2, 1, ALU_LT, 1, 1, 32'd200);
    setting.set_alu(3, 1, ALU_PASS, 0, 1);
    setting.set_alu(4, 1, ALU_PASS, 0, 1);
    setting.word[PREDICATE] = 16'h0011;
    settings.push_back(setting);

    setting = new("no row kept");
    setting.word[PREDICATE] = 16'h0010 | 16'(ZERO_CODE);
    settings.push_back(setting);
  endfunction

  initial begin : watchdog
    #200000;
    error("watchdog: run did not finish in 200 us");
    $display("OFFSET FAIL");
    $fatal(1, "latency offset: watchdog");
  end

  initial begin : main
    if (!$value$plusargs("offset=%d", expected_offset))
      expected_offset = 5;
    for (int address = 0; address < WORDS; address++)
      shadow[address] = 16'h0;
    make_settings();
    $display("latency offset: expecting an offset of %0d cycles between the ports and the macro pins", expected_offset);

    // both resets from time zero
    #40;
    @(negedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checks_on = 1;
    repeat (8) @(negedge ring_clk);

    // every setting on lone chunks, then two back to back
    foreach (settings[i]) begin
      if (i > 0)
        load_setting(i);
      for (int n = 0; n < 2; n++) begin
        send_page();
        wait_drained();
      end
      send_page();
      send_page();
      wait_drained();
    end

    // a filter on a tap with the output held back at random
    load_setting(2);
    ready_percent = 40;
    for (int n = 0; n < 3; n++)
      send_page();
    wait_drained();
    ready_percent = 100;

    // results by setting
    if (out_chunk != chunks.size())
      error($sformatf("%0d chunks in, %0d out", chunks.size(), out_chunk));
    foreach (settings[i]) begin
      if (settings[i].measured == 0)
        error($sformatf("setting %s: no chunk met an idle block", settings[i].name));
      $display("OFFSET setting %s: %0d chunks, %0d rows written, ", settings[i].name, settings[i].chunks,
               settings[i].rows_written, "macro pins %0d to %0d cycles, ", settings[i].interval_low,
               settings[i].interval_high, "%0d chunks at the ports, port %0d to %0d, offset %0d to %0d",
               settings[i].measured, settings[i].port_low, settings[i].port_high, settings[i].offset_low,
               settings[i].offset_high);
    end
    if (errors == 0) begin
      $display("OFFSET PASS %0d chunks, offset %0d", chunks.size(), expected_offset);
      $finish;
    end else begin
      $display("OFFSET FAIL %0d errors", errors);
      $fatal(1, "latency offset: %0d errors", errors);
    end
  end

endmodule
