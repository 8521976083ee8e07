`timescale 1ns/1ps

// Self-checking testbench of the dcmp top, at its ports only
module dcmp_tb;

  localparam int STALL_LIMIT = 10000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_CYCLES = 64;
  localparam int QUIET_CYCLES = 200;
  localparam int TILE_HOLD_CYCLES = 500;
  localparam int RESET_ATTEMPTS = 5;
  localparam int STATUS_HOLD_EVERY = 6;
  localparam int STATUS_HOLD_IDLE = 1000;
  localparam string REPAIR_PARTS[5] = '{"final_words", "truncated_headers", "adjacent_errors", "literals",
                                         "random_literals"};
  localparam int SPAN_CYCLE_LIMIT = 30000;

  typedef struct packed {
    logic [42:0]  addr;
    logic [31:0]  strb;
    logic [255:0] data;
    logic         required;
  } beat_t;

  typedef enum int {READY_HIGH, READY_PATTERN, READY_RANDOM, READY_TURNS} ready_mode_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         st_ready = 1'b1;
  logic         l2_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [159:0] scan_in = '0;
  wire          in_ready;
  wire          st_valid;
  wire  [35:0]  st_data;
  wire          l2_valid;
  wire  [47:5]  l2_addr;
  wire  [31:0]  l2_strb;
  wire  [255:0] l2_data;
  wire  [159:0] scan_out;

  dcmp dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .st_valid (st_valid),
    .st_ready (st_ready),
    .st_data  (st_data),
    .l2_valid (l2_valid),
    .l2_ready (l2_ready),
    .l2_addr  (l2_addr),
    .l2_strb  (l2_strb),
    .l2_data  (l2_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clock
  real period_ns = 1.111;

  // The low phase takes the odd picosecond, so that 1.111 ns stays exact.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Run options
  string       test_name = "workload";
  string       case_name;
  string       case_dir;
  int          seed = 1;
  ready_mode_t l2_mode = READY_PATTERN;
  ready_mode_t st_mode = READY_HIGH;
  bit          in_gaps = 1'b0;
  bit          tile_holds = 1'b0;
  int          hold_cycles = TILE_HOLD_CYCLES;
  int          hold_before_end = 4;
  bit          hold_failing = 1'b0;
  bit          status_holds = 1'b0;
  int          in_period = 1;
  longint      run_cycle_limit = 0;
  bit          failed_status_first = 1'b0;
  longint      part_start = 0;
  int          case_first_stream = 0;

  // Case contents, tiles numbered over all streams of the case
  logic [255:0] input_beat[$];
  int           stream_first_beat[$];
  int           stream_beat_count[$];
  int           stream_first_tile[$];
  int           stream_tile_count[$];
  int           stream_tile_number[$];
  beat_t        expect_beat[$];
  int           tile_beat_first[$];
  int           tile_beat_count[$];
  logic [15:0]  tile_id[$];
  logic [3:0]   tile_error[$];
  int           tile_bytes[$];
  bit           tile_halts[$];

  // Checker state of the stream under test
  int          active = 0;
  int          in_index = 0;
  int          l2_tile = 0;
  int          l2_beat = 0;
  int          st_tile = 0;
  int          written[$];
  int          written_bytes[$];
  bit          halted = 1'b0;
  bit          quiet = 1'b0;
  bit          offer_checked = 1'b0;
  int          offered = 0;
  int          last_held_tile = -1;
  int          last_held_status = -1;
  longint      status_hold_start = 0;

  // Handshake and reset history
  bit           edge_rst = 1'b1;
  bit           reset_seen = 1'b0;
  int           since_release = 0;
  bit           ready_rose = 1'b0;
  longint       release_cycle = 0;
  bit           l2_waiting = 1'b0;
  logic [330:0] l2_held = '0;
  bit           st_waiting = 1'b0;
  logic [35:0]  st_held = '0;

  // Stimulus controls
  bit          force_offer = 1'b0;
  bit          st_hold = 1'b0;
  int          l2_hold_left = 0;
  int unsigned rng_state = 32'h1;
  int          phase_left[3] = '{0, 0, 0};
  int          phase_percent[3] = '{0, 0, 0};
  int          turn_left[2] = '{0, 0};
  bit          turn_high[2] = '{1'b0, 1'b0};

  // Counters
  longint      cycle = 0;
  int          idle_cycles = 0;
  int          error_count = 0;
  bit          stop_run = 1'b0;
  int          beats_seen = 0;
  int          statuses_seen = 0;
  longint      bytes_seen = 0;
  longint      last_status_cycle = 0;

  // Output rate over tiles 1 and 2
  bit          measure_span = 1'b0;
  string       span_figure = "";
  real         span_rate_min = 0.0;
  int          span_first_tile = 0;
  longint      span_first_cycle = -1;
  longint      span_last_cycle = -1;
  longint      span_bytes = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT)
      stop_run = 1'b1;
  endfunction

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Random level in phases of steady behaviour, one channel per port
  function automatic bit random_level(int channel);
    int unsigned pick;
    if (phase_left[channel] == 0) begin
      pick = random_word();
      phase_left[channel] = 1 + int'(random_word() % ((pick[7:4] == 0) ? 300 : 40));
      case (pick % 5)
        0: phase_percent[channel] = 100;
        1: phase_percent[channel] = 0;
        2: phase_percent[channel] = 25;
        3: phase_percent[channel] = 50;
        default: phase_percent[channel] = 85;
      endcase
    end
    phase_left[channel]--;
    return int'(random_word() % 100) < phase_percent[channel];
  endfunction

  // High for 1 to 20 cycles and low for 1 to 300, in turns
  function automatic bit turn_level(int channel);
    if (turn_left[channel] == 0) begin
      turn_high[channel] = !turn_high[channel];
      turn_left[channel] = 1 + int'(random_word() % (turn_high[channel] ? 20 : 300));
    end
    turn_left[channel]--;
    return turn_high[channel];
  endfunction

  // Case files

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t"))
      first++;
    while (last >= first && (text.getc(last) == "\n" || text.getc(last) == "\r" ||
                             text.getc(last) == " " || text.getc(last) == "\t"))
      last--;
    return (last < first) ? "" : text.substr(first, last);
  endfunction

  function automatic bit next_line(int fd, output string text);
    string raw;
    while ($fgets(raw, fd) != 0) begin
      text = trim(raw);
      if (text.len() != 0 && text.getc(0) != "#")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_case_file(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s/%s", case_dir, name));
    return fd;
  endfunction

  function automatic void read_stream();
    string        text;
    logic [255:0] beat;
    int           fd = open_case_file("stream.hex");
    if (fd == 0)
      return;
    stream_first_beat.push_back(input_beat.size());
    while (next_line(fd, text)) begin
      if (text == "R") begin
        stream_beat_count.push_back(input_beat.size() - stream_first_beat[$]);
        stream_first_beat.push_back(input_beat.size());
      end else if (text.len() == 64 && $sscanf(text, "%h", beat) == 1) begin
        input_beat.push_back(beat);
      end else begin
        fail($sformatf("stream.hex: unreadable line '%s'", text));
      end
    end
    stream_beat_count.push_back(input_beat.size() - stream_first_beat[$]);
    $fclose(fd);
  endfunction

  function automatic void read_status();
    string       text;
    string       bytes_text;
    int          number;
    logic [15:0] id;
    logic [3:0]  code;
    int          bytes;
    int          fd = open_case_file("status.hex");
    if (fd == 0)
      return;
    stream_first_tile.push_back(tile_id.size());
    stream_tile_count.push_back(0);
    stream_tile_number.push_back(0);
    while (next_line(fd, text)) begin
      if (text == "R") begin
        stream_first_tile.push_back(tile_id.size());
        stream_tile_count.push_back(0);
        stream_tile_number.push_back(0);
        continue;
      end
      if ($sscanf(text, "%d %h %h %s", number, id, code, bytes_text) != 4) begin
        fail($sformatf("status.hex: unreadable line '%s'", text));
        continue;
      end
      if (stream_tile_count[$] == 0)
        stream_tile_number[$] = number;
      if (number != stream_tile_number[$] + stream_tile_count[$])
        fail($sformatf("status.hex: tile %0d out of order", number));
      bytes = -1;
      if (bytes_text != "x" && $sscanf(bytes_text, "%h", bytes) != 1)
        fail($sformatf("status.hex: unreadable bytes '%s'", bytes_text));
      tile_id.push_back(id);
      tile_error.push_back(code);
      tile_bytes.push_back(bytes);
      tile_halts.push_back(1'b0);
      tile_beat_first.push_back(0);
      tile_beat_count.push_back(0);
      stream_tile_count[$]++;
    end
    $fclose(fd);
  endfunction

  function automatic void read_l2();
    string        text;
    int           stream = case_first_stream;
    int           number;
    int           tile;
    int           last_tile = -1;
    int           required;
    logic [43:0]  addr;
    logic [31:0]  strb;
    logic [255:0] data;
    beat_t        beat;
    int           fd = open_case_file("l2.hex");
    if (fd == 0)
      return;
    while (next_line(fd, text)) begin
      if (text == "R") begin
        stream++;
        continue;
      end
      if ($sscanf(text, "%d %h %h %h %d", number, addr, strb, data, required) != 5 ||
          stream >= stream_tile_count.size()) begin
        fail($sformatf("l2.hex: unreadable line '%s'", text));
        continue;
      end
      tile = number - stream_tile_number[stream];
      if (tile < 0 || tile >= stream_tile_count[stream]) begin
        fail($sformatf("l2.hex: tile %0d has no status", number));
        continue;
      end
      tile += stream_first_tile[stream];
      if (tile < last_tile || (tile != last_tile && tile_beat_count[tile] != 0)) begin
        fail($sformatf("l2.hex: beats of tile %0d out of order", number));
        continue;
      end
      if (tile != last_tile)
        tile_beat_first[tile] = expect_beat.size();
      last_tile = tile;
      beat.addr = addr[42:0];
      beat.strb = strb;
      beat.data = data;
      beat.required = (required != 0);
      expect_beat.push_back(beat);
      tile_beat_count[tile]++;
    end
    $fclose(fd);
  endfunction

  // Tile configuration packets give each tile's error policy
  function automatic void read_policies();
    for (int s = 0; s < stream_first_beat.size(); s++) begin
      int index = stream_first_beat[s];
      int last = stream_first_beat[s] + stream_beat_count[s];
      int tile = 0;
      while (index < last) begin
        logic [255:0] header = input_beat[index];
        if (header[3:0] == 4'd1 && tile < stream_tile_count[s]) begin
          int g = stream_first_tile[s] + tile;
          if (header[31:16] != tile_id[g])
            fail($sformatf("stream %0d tile %0d: id %h in the stream, %h in status.hex",
                           s, tile, header[31:16], tile_id[g]));
          tile_halts[g] = !header[107];
          tile++;
        end else if (header[3:0] == 4'd1) begin
          tile++;
        end
        index += 1 + int'(header[15:4]);
      end
      for (int t = tile; t < stream_tile_count[s]; t++)
        fail($sformatf("stream %0d: tile %0d has no configuration packet", s, t));
    end
  endfunction

  function automatic void load_case();
    case_dir = {"tests/cases/", case_name};
    case_first_stream = stream_first_beat.size();
    read_stream();
    read_status();
    if (error_count != 0)
      return;
    read_l2();
    if (stream_first_beat.size() != stream_first_tile.size())
      fail($sformatf("%0d streams in stream.hex, %0d in status.hex",
                     stream_first_beat.size(), stream_first_tile.size()));
    else
      read_policies();
    $display("case %s: %0d stream(s), %0d input beats, %0d tiles, %0d output beats",
             case_dir, stream_first_beat.size(), input_beat.size(), tile_id.size(),
             expect_beat.size());
  endfunction

  // Run options of one test, or of one part of the repairs run
  function automatic void configure(string name);
    l2_mode = READY_PATTERN;
    st_mode = READY_HIGH;
    in_period = 1;
    run_cycle_limit = 0;
    failed_status_first = 1'b0;
    measure_span = 1'b0;
    case (name)
      "workload":     case_name = "workload";
      "history":      case_name = "history";
      "tiles":        begin case_name = "tiles"; tile_holds = 1'b1; end
      "errors_drop":  case_name = "errors_drop";
      "errors_halt":  case_name = "errors_halt";
      "neighbours":   begin
        case_name = "error_neighbours";
        tile_holds = 1'b1;
        hold_cycles = 300;
        hold_before_end = 24;
        hold_failing = 1'b1;
      end
      "reset":        case_name = "reset";
      "status_hold":  begin case_name = "short_tiles"; status_holds = 1'b1; end
      "long_codes":   case_name = "long_codes";
      "final_words":  begin
        case_name = "final_words";
        l2_mode = READY_HIGH;
        in_period = 10;
        run_cycle_limit = 8000;
      end
      "truncated_headers": begin
        case_name = "truncated_headers";
        l2_mode = READY_HIGH;
        run_cycle_limit = 4000;
      end
      "adjacent_errors": begin
        case_name = "adjacent_errors";
        l2_mode = READY_TURNS;
        failed_status_first = 1'b1;
      end
      "literals":     begin
        case_name = "literals";
        l2_mode = READY_HIGH;
        measure_span = 1'b1;
        span_figure = "literal_bytes_per_cycle";
        span_rate_min = 14.0;
      end
      "random_literals": begin
        case_name = "random_literals";
        l2_mode = READY_HIGH;
        measure_span = 1'b1;
        span_figure = "random_literal_bytes_per_cycle";
        span_rate_min = 14.4;
      end
      "backpressure": begin case_name = "mixed"; l2_mode = READY_RANDOM; st_mode = READY_RANDOM; end
      "repairs":      case_name = "";
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // Output checks

  function automatic bit required_from(int tile, int beat);
    int g = stream_first_tile[active] + tile;
    for (int b = beat; b < tile_beat_count[g]; b++)
      if (expect_beat[tile_beat_first[g] + b].required)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string beat_text(logic [42:0] addr, logic [31:0] strb, logic [255:0] data);
    return $sformatf("addr %h strb %h data %h", addr, strb, data);
  endfunction

  function automatic void take_beat(logic [42:0] addr, logic [31:0] strb, logic [255:0] data);
    int    tile = l2_tile;
    int    beat = l2_beat;
    int    g;
    beat_t wanted;

    beats_seen++;
    bytes_seen += $countones(strb);

    // No tile may write a beat once its status has been offered
    for (int t = 0; t < offered; t++) begin
      g = stream_first_tile[active] + t;
      if (written[t] < tile_beat_count[g]) begin
        wanted = expect_beat[tile_beat_first[g] + written[t]];
        if ({wanted.addr, wanted.strb, wanted.data} === {addr, strb, data}) begin
          fail($sformatf("tile %0d beat %0d accepted after the tile's status was offered", t, written[t]));
          written[t]++;
          return;
        end
      end
    end

    // Later tiles are tried only where the earlier ones may end early
    while (tile < stream_tile_count[active]) begin
      g = stream_first_tile[active] + tile;
      if (beat < tile_beat_count[g]) begin
        wanted = expect_beat[tile_beat_first[g] + beat];
        if ({wanted.addr, wanted.strb, wanted.data} === {addr, strb, data})
          break;
        if (required_from(tile, beat)) begin
          fail($sformatf("tile %0d beat %0d: got %s, expected %s", tile, beat,
                         beat_text(addr, strb, data),
                         beat_text(wanted.addr, wanted.strb, wanted.data)));
          return;
        end
      end
      tile++;
      beat = 0;
    end
    if (tile >= stream_tile_count[active]) begin
      fail($sformatf("L2 beat matches no expected beat: %s", beat_text(addr, strb, data)));
      return;
    end

    // Tile control sends a failed tile's status before it starts the next tile.
    if (failed_status_first && beat == 0)
      for (int t = offered; t < tile; t++)
        if (tile_error[stream_first_tile[active] + t] != 0)
          fail($sformatf("tile %0d beat 0 accepted before the status of failed tile %0d was offered", tile, t));

    l2_tile = tile;
    l2_beat = beat + 1;
    written[tile]++;
    written_bytes[tile] += $countones(strb);
    if (measure_span && (tile == 1 || tile == 2)) begin
      if (span_first_cycle < 0)
        span_first_cycle = cycle;
      span_last_cycle = cycle;
      span_bytes += $countones(strb);
    end
    if (tile_error[g] != 0 && strb != '1 && beat != tile_beat_count[g] - 1)
      fail($sformatf("tile %0d beat %0d of a failing tile has strobes %h", tile, beat, strb));
  endfunction

  function automatic void check_status_offer(logic [35:0] word);
    int g;
    if (st_tile >= stream_tile_count[active]) begin
      fail($sformatf("status %h offered after the last expected one", word));
      return;
    end
    g = stream_first_tile[active] + st_tile;
    offered = st_tile + 1;

    // Every beat of the tile must already have been accepted
    while (l2_tile <= st_tile) begin
      if (required_from(l2_tile, l2_beat))
        fail($sformatf("status of tile %0d offered before beat %0d of tile %0d",
                       st_tile, l2_beat, l2_tile));
      l2_tile++;
      l2_beat = 0;
    end

    if (word[15:0] !== tile_id[g] || word[19:16] !== tile_error[g])
      fail($sformatf("status of tile %0d: id %h error %h, expected id %h error %h",
                     st_tile, word[15:0], word[19:16], tile_id[g], tile_error[g]));
    if (tile_bytes[g] >= 0 && word[35:20] !== 16'(tile_bytes[g]))
      fail($sformatf("status of tile %0d: %0d bytes, expected %0d",
                     st_tile, word[35:20], tile_bytes[g]));
    if ((tile_bytes[g] < 0 || tile_error[g] != 0) && word[35:20] !== 16'(written_bytes[st_tile]))
      fail($sformatf("status of tile %0d: %0d bytes after %0d beats",
                     st_tile, word[35:20], written[st_tile]));
  endfunction

  function automatic void take_status();
    int g = stream_first_tile[active] + st_tile;
    statuses_seen++;
    last_status_cycle = cycle + 1;
    if (st_tile < stream_tile_count[active] && tile_error[g] != 0 && tile_halts[g])
      halted = 1'b1;
    st_tile++;
  endfunction

  // Cycle by cycle

  function automatic void start_stream(int stream);
    active = stream;
    in_index = 0;
    l2_tile = 0;
    l2_beat = 0;
    st_tile = 0;
    written.delete();
    written_bytes.delete();
    for (int t = 0; t < stream_tile_count[stream]; t++) begin
      written.push_back(0);
      written_bytes.push_back(0);
    end
    halted = 1'b0;
    quiet = 1'b0;
    offer_checked = 1'b0;
    offered = 0;
    last_held_tile = -1;
    last_held_status = -1;
  endfunction

  function automatic bit stream_done();
    return halted || (st_tile >= stream_tile_count[active] && in_index >= stream_beat_count[active]);
  endfunction

  function automatic bit ready_level(ready_mode_t mode, int channel);
    int phase = (since_release - 1) % 16;
    case (mode)
      READY_PATTERN: return since_release == 0 || (phase != 3 && phase != 11);
      READY_RANDOM:  return random_level(channel);
      READY_TURNS:   return turn_level(channel);
      default:       return 1'b1;
    endcase
  endfunction

  // A failing tile is held after its first beat, any other near its end
  function automatic bit hold_due();
    int g = stream_first_tile[active] + l2_tile;
    if (hold_failing && tile_error[g] != 0)
      return l2_beat >= 1;
    return tile_beat_count[g] - l2_beat <= hold_before_end;
  endfunction

  function automatic void drive();
    bit have_beat = in_index < stream_beat_count[active];

    if (force_offer) begin
      in_valid = 1'b1;
      in_data = have_beat ? input_beat[stream_first_beat[active] + in_index] : '0;
      force_offer = 1'b0;
    end else if (have_beat && (!in_gaps || random_level(2)) && cycle % in_period == 0) begin
      in_valid = 1'b1;
      in_data = input_beat[stream_first_beat[active] + in_index];
    end else begin
      in_valid = 1'b0;
      if (in_gaps)
        in_data = {8{random_word()}};
    end

    if (tile_holds && l2_tile > last_held_tile && l2_tile + 1 < stream_tile_count[active] && hold_due()) begin
      last_held_tile = l2_tile;
      l2_hold_left = hold_cycles;
    end

    // Statuses are held until the design has stopped moving beats
    if (status_holds && rst_n) begin
      if (!st_hold && st_valid === 1'b1 && st_tile > last_held_status &&
          st_tile % STATUS_HOLD_EVERY == 0) begin
        st_hold = 1'b1;
        last_held_status = st_tile;
        status_hold_start = cycle;
      end else if (st_hold && idle_cycles >= STATUS_HOLD_IDLE) begin
        st_hold = 1'b0;
        $display("status of tile %0d held for %0d cycles, %0d statuses taken, %0d output beats",
                 st_tile, cycle - status_hold_start, statuses_seen, beats_seen);
      end
    end

    if (!rst_n) begin
      l2_ready = 1'b1;
    end else if (l2_hold_left > 0) begin
      l2_ready = 1'b0;
      l2_hold_left--;
    end else begin
      l2_ready = ready_level(l2_mode, 0);
    end
    st_ready = !rst_n || (!st_hold && ready_level(st_mode, 1));
  endfunction

  function automatic void sample();
    bit in_fire = in_valid && in_ready === 1'b1;
    bit l2_fire = l2_valid === 1'b1 && l2_ready;
    bit st_fire = st_valid === 1'b1 && st_ready;

    // Reset as seen at the ports
    if (reset_seen) begin
      if (!edge_rst || since_release == 1) begin
        if (in_ready !== 1'b0 || st_valid !== 1'b0 || l2_valid !== 1'b0)
          fail($sformatf("in_ready %b st_valid %b l2_valid %b %s", in_ready, st_valid, l2_valid,
                         edge_rst ? string'("in the first cycle after reset") : string'("during reset")));
      end else begin
        if ($isunknown({in_ready, st_valid, l2_valid}))
          fail($sformatf("in_ready %b st_valid %b l2_valid %b", in_ready, st_valid, l2_valid));
        if (!ready_rose && in_ready === 1'b1)
          ready_rose = 1'b1;
        if (!ready_rose && since_release == 9) begin
          fail("in_ready still low in the ninth cycle after reset");
          ready_rose = 1'b1;
        end
      end
    end

    // Held offers
    if (l2_waiting && (l2_valid !== 1'b1 || {l2_addr, l2_strb, l2_data} !== l2_held))
      fail("l2_ changed before it was accepted");
    if (st_waiting && (st_valid !== 1'b1 || st_data !== st_held))
      fail("st_ changed before it was accepted");
    l2_waiting = rst_n && l2_valid === 1'b1 && !l2_ready;
    l2_held = {l2_addr, l2_strb, l2_data};
    st_waiting = rst_n && st_valid === 1'b1 && !st_ready;
    st_held = st_data;

    if (halted) begin
      if (in_ready === 1'b1 || st_valid === 1'b1 || l2_valid === 1'b1)
        fail($sformatf("after the halt: in_ready %b st_valid %b l2_valid %b",
                       in_ready, st_valid, l2_valid));
    end else if (quiet) begin
      if (st_valid === 1'b1 || l2_valid === 1'b1)
        fail($sformatf("output after the last status: st_valid %b l2_valid %b", st_valid, l2_valid));
    end else if (reset_seen) begin
      // Before the first reset the design's state is arbitrary, so nothing
      // it offers is judged.
      if (st_valid === 1'b1 && !offer_checked) begin
        check_status_offer(st_data);
        offer_checked = 1'b1;
      end
      if (l2_fire)
        take_beat(l2_addr, l2_strb, l2_data);
      if (st_fire) begin
        take_status();
        offer_checked = 1'b0;
      end
    end
    if (in_fire)
      in_index++;

    if (in_fire || l2_fire || st_fire || halted || quiet || l2_hold_left > 0)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles == STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: %0d of %0d input beats, tile %0d beat %0d, %0d statuses",
                     STALL_LIMIT, in_index, stream_beat_count[active], l2_tile, l2_beat, st_tile));
      stop_run = 1'b1;
    end
    if (cycle == CYCLE_LIMIT) begin
      fail("cycle limit reached");
      stop_run = 1'b1;
    end
    if (run_cycle_limit != 0 && cycle - part_start == run_cycle_limit) begin
      fail($sformatf("run not finished after %0d cycles: stream %0d, %0d of %0d input beats, tile %0d beat %0d, %0d statuses",
                     run_cycle_limit, active, in_index, stream_beat_count[active], l2_tile, l2_beat, st_tile));
      stop_run = 1'b1;
    end
    if (measure_span && cycle - part_start == SPAN_CYCLE_LIMIT) begin
      fail($sformatf("rate run still busy after %0d cycles: %0d of %0d input beats, tile %0d beat %0d, %0d statuses",
                     SPAN_CYCLE_LIMIT, in_index, stream_beat_count[active], l2_tile, l2_beat, st_tile));
      stop_run = 1'b1;
    end
  endfunction

  task automatic step();
    logic ready_probe;
    drive();

    // With gaps, in_valid is flipped for an eighth of a period to see that
    // in_ready does not follow it within the cycle.
    if (in_gaps) begin
      in_valid = !in_valid;
      #(period_ns / 8.0);
      ready_probe = in_ready;
      in_valid = !in_valid;
      #(period_ns / 8.0);
      if (ready_probe !== in_ready && reset_seen && edge_rst)
        fail("in_ready follows in_valid within the cycle");
    end else begin
      #(period_ns / 4.0);
    end

    sample();
    @(posedge clk);
    cycle++;
    if (!rst_n) begin
      if (edge_rst || !reset_seen) begin
        reset_seen = 1'b1;
        ready_rose = 1'b0;
      end
      edge_rst = 1'b0;
      since_release = 0;
    end else begin
      if (!edge_rst)
        release_cycle = cycle;
      since_release = edge_rst ? since_release + 1 : 1;
      edge_rst = 1'b1;
    end
    @(negedge clk);
  endtask

  // The first cycle of a reset still belongs to the old stream, since a
  // transfer at its edge completes.
  task automatic reset_into(int stream, int length, bit offer);
    rst_n = 1'b0;
    force_offer = offer;
    step();
    start_stream(stream);
    l2_hold_left = 0;
    st_hold = 1'b0;
    repeat (length - 1)
      step();
    rst_n = 1'b1;
  endtask

  task automatic run_stream();
    while (!stop_run && !stream_done())
      step();
  endtask

  task automatic settle();
    if (halted) begin
      repeat (QUIET_CYCLES)
        if (!stop_run)
          step();
    end else begin
      quiet = 1'b1;
      repeat (DRAIN_CYCLES)
        if (!stop_run)
          step();
    end
  endtask

  task automatic run_streams(int first = 0);
    for (int s = first; s < stream_first_beat.size() && !stop_run; s++) begin
      reset_into(s, 3, 1'b0);
      run_stream();
      settle();
    end
  endtask

  // One part of the repairs run: its case appended to those before, its own options and a seed of its own
  task automatic run_part(string name);
    int first = stream_first_beat.size();
    configure(name);
    if (name == "adjacent_errors")
      rng_state = 32'h9e3779b9 ^ 2;
    phase_left = '{0, 0, 0};
    span_first_tile = tile_id.size();
    span_first_cycle = -1;
    span_last_cycle = -1;
    span_bytes = 0;
    $display("part %s", name);
    load_case();
    part_start = cycle;
    if (error_count == 0)
      run_streams(first);
    if (measure_span && error_count == 0)
      report_span();
  endtask

  // Resets in mid-traffic, then the whole stream once more
  task automatic run_resets();
    int lengths[RESET_ATTEMPTS] = '{1, 3, 2, 5, 1};
    int required_beats = 0;
    int beats_before;
    int wait_cycles;
    bit reset_now;

    for (int t = 0; t < stream_tile_count[0]; t++)
      for (int b = 0; b < tile_beat_count[t]; b++)
        required_beats += int'(expect_beat[tile_beat_first[t] + b].required);

    reset_into(0, 3, 1'b0);
    for (int attempt = 0; attempt < RESET_ATTEMPTS && !stop_run; attempt++) begin
      beats_before = beats_seen;
      wait_cycles = 0;
      reset_now = 1'b0;
      st_hold = (attempt == 2);
      while (!stop_run && !stream_done() && !reset_now) begin
        step();
        case (attempt)
          0: reset_now = in_index >= 2;
          1: begin
            if (beats_seen > beats_before)
              wait_cycles++;
            reset_now = wait_cycles > 10;
          end
          2: begin
            if (st_valid === 1'b1)
              wait_cycles++;
            reset_now = wait_cycles > 20;
          end
          3: begin
            if (wait_cycles == 0 && 2 * (beats_seen - beats_before) >= required_beats)
              l2_hold_left = 40;
            if (wait_cycles > 0 || l2_hold_left > 0)
              wait_cycles++;
            reset_now = wait_cycles > 30;
          end
          default: reset_now = in_index >= stream_beat_count[0];
        endcase
      end
      if (reset_now)
        $display("reset %0d at cycle %0d: %0d input beats, %0d output beats, %0d statuses taken",
                 attempt + 1, cycle, in_index, beats_seen - beats_before, st_tile);
      else
        $display("reset %0d came after the stream had finished", attempt + 1);
      reset_into(0, lengths[attempt], 1'b1);
    end
    run_stream();
    settle();
  endtask

  // Results

  function automatic void report_span();
    real rate;
    if (tile_id.size() < span_first_tile + 3
        || span_bytes != tile_bytes[span_first_tile + 1] + tile_bytes[span_first_tile + 2]) begin
      fail($sformatf("%0d bytes of tiles 1 and 2 seen, so no rate was measured", span_bytes));
      return;
    end
    rate = real'(span_bytes) / real'(span_last_cycle - span_first_cycle + 1);
    $display("tiles 1 and 2: %0d bytes in cycles %0d to %0d", span_bytes, span_first_cycle,
             span_last_cycle);
    $display("FIGURE %s %.2f", span_figure, rate);
    if (rate < span_rate_min)
      fail($sformatf("%.2f output bytes a cycle over tiles 1 and 2, below %.1f", rate, span_rate_min));
  endfunction

  task automatic finish_run();
    real rate;
    $display("%0d cycles, %0d output beats, %0d statuses, %0d errors",
             cycle, beats_seen, statuses_seen, error_count);
    if (test_name == "workload" && error_count == 0) begin
      rate = real'(bytes_seen) / real'(last_status_cycle - release_cycle);
      $display("FIGURE out_bytes_per_cycle %.2f", rate);
      if (rate < 12.0)
        fail($sformatf("%.2f output bytes a cycle, below 12", rate));
    end
    if (measure_span && test_name != "repairs" && error_count == 0)
      report_span();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", error_count);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h9e3779b9 ^ seed;

    configure(test_name);
    void'($value$plusargs("case=%s", case_name));
    if ($test$plusargs("gaps"))
      in_gaps = 1'b1;
    void'($value$plusargs("in_period=%d", in_period));
    if (in_period < 1)
      fail($sformatf("in_period %0d is below 1", in_period));
    $display("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);

    if (test_name == "repairs") begin
      foreach (REPAIR_PARTS[p])
        if (error_count == 0 && !stop_run)
          run_part(REPAIR_PARTS[p]);
    end else begin
      if (error_count == 0)
        load_case();
      if (error_count == 0) begin
        start_stream(0);
        if (test_name == "reset")
          run_resets();
        else
          run_streams();
      end
    end
    finish_run();
  end

endmodule
