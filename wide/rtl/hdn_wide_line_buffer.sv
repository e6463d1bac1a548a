// Line buffer of the wide-memory derivative: eight 256 x 256 SRAMs, each a ring of 51 pixel places.
//
// Pixel (l, c) lies in SRAM (c + 3l) mod 8, five rows a pixel, at its line's base in that SRAM plus c / 8.
// After every packet we work out the next window's taps and the next packet's SRAM plan in three registered
// steps, and the plan is copied for the packet's own schedule in its cycle 2. From cycle 8 every SRAM reads
// its tap's five rows into its lane's row register, which a rotating select passes to the lane payload by
// payload, the fetch slot brings headers for the window after, and the written SRAM takes the incoming pixel
// row by row from the write register.

module hdn_wide_line_buffer
  import hdn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // stream packets, cycle 1
  input  logic [18:0]         header,
  input  logic                packet_take,
  input  logic                packet_restart,
  input  logic                packet_pixel,
  input  logic                packet_sof,
  input  logic                packet_new_line,
  input  logic [7:0]          width,
  input  logic [7:0]          column,
  input  logic                current_bank,
  input  logic                new_frame_bank,

  // raw delay line marks {restart, header, echo}: stage 2 fills the write register, stage 5 times the schedule
  input  logic                stage2_valid,
  input  logic [2:0]          stage2_marks,
  input  logic [35:0]         stage2_payload,
  input  logic                stage5_valid,
  input  logic [2:0]          stage5_marks,

  // next window, read in cycle 1
  output logic                window_sendable,
  output logic                window_bank,
  output logic                window_first,
  output logic [8:0][6:0]     tap_peak,
  output logic [8:0][11:0]    tap_amplitude,
  output logic [8:0]          tap_inside,
  output logic [8:0][3:0]     lane_tap,

  // lane operands, cycles 10 to 41
  input  logic                window_word_first,
  output logic                word_live,
  output logic [8:0]          lane_force_zero,
  output logic [7:0][35:0]    sram_data
);

  localparam int SRAMS = 8;
  localparam int SLOTS = 7;
  localparam int ROW_BITS = SLOTS * PAYLOAD_BITS;
  localparam logic [5:0] LAST_PLACE = 6'd50;

  // schedule cycles of a packet, counted from its header at the west pins
  localparam logic [5:0] START_CYCLE = 6'd7;
  localparam logic [5:0] LAST_WORD_CYCLE = 6'd38;

  function automatic logic [5:0] add_places(input logic [5:0] base, input logic [4:0] step);
    logic [6:0] sum;
    sum = 7'(base) + 7'(step);
    return (sum > 7'(LAST_PLACE)) ? 6'(sum - 7'(LAST_PLACE) - 7'd1) : sum[5:0];
  endfunction

  function automatic logic [5:0] next_place(input logic [5:0] place);
    return (place == LAST_PLACE) ? 6'd0 : place + 6'd1;
  endfunction

  // line records, by line mod 4
  logic [2:0]           line_q;
  logic [3:0]           line_pixel_q;
  logic [3:0]           line_frame_q;
  logic [3:0]           line_bank_q;
  logic [3:0]           line_sof_q;
  logic [3:0][7:0][5:0] line_base_q;
  logic [7:0][5:0]      write_place_q;
  logic                 frame_parity_q;

  logic                 new_line;
  logic                 sof_line;
  logic [1:0]           new_record;

  assign new_line = packet_take & packet_new_line;
  assign sof_line = packet_pixel & packet_sof;
  assign new_record = 2'(line_q + 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_q <= 3'd0;
      line_pixel_q <= '0;
      line_frame_q <= '0;
      line_bank_q <= '0;
      line_sof_q <= '0;
      frame_parity_q <= 1'b0;
    end else if (packet_restart) begin
      line_q <= 3'd0;
      line_pixel_q <= 4'b0001;
      line_frame_q[0] <= ~frame_parity_q;
      line_bank_q[0] <= new_frame_bank;
      line_sof_q[0] <= 1'b1;
      frame_parity_q <= ~frame_parity_q;
    end else if (new_line) begin
      line_q <= line_q + 3'd1;
      line_pixel_q[new_record] <= packet_pixel;
      line_frame_q[new_record] <= frame_parity_q ^ sof_line;
      line_bank_q[new_record] <= sof_line ? new_frame_bank : current_bank;
      line_sof_q[new_record] <= sof_line;
      frame_parity_q <= frame_parity_q ^ sof_line;
    end
  end

  // A line's bases are the write pointers at its first packet, before that packet's own write.
  for (genvar record = 0; record < 4; record++) begin : g_record
    logic            base_clk;
    logic [7:0][5:0] base_q;

    hdn_clock_gate u_base_gate (
      .clk         (clk),
      .enable      ((new_line & (new_record == 2'(record))) | (packet_restart & (record == 0))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= packet_restart ? '0 : write_place_q;
    end

    assign line_base_q[record] = base_q;
  end

  // write pointers
  // The gate opens only for a taken packet or a restart, so the late take decision stays off the data path.
  logic            pointer_clk;
  logic [7:0]      next_write_q;
  logic [7:0][5:0] advanced_place;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      advanced_place[sram] = next_write_q[sram] ? next_place(write_place_q[sram]) : write_place_q[sram];
    end
  end

  hdn_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (rst | packet_take | packet_restart),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_place_q <= '0;
    end else if (packet_restart) begin
      write_place_q <= '0;
      write_place_q[0] <= 6'd1;
    end else if (packet_pixel) begin
      write_place_q <= advanced_place;
    end
  end

  // next window: lines L - 2 to L around the current line L, center column c' - 1
  logic       refresh_q;
  logic       taps_q;
  logic       places_q;
  logic       wrap;
  logic [7:0] line_column;
  logic [2:0] line_sram;
  logic [2:0][4:0] read_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_q <= 1'b0;
      taps_q <= 1'b0;
      places_q <= 1'b0;
    end else begin
      refresh_q <= packet_take | packet_restart;
      taps_q <= refresh_q;
      places_q <= taps_q;
    end
  end

  // The window of a line's last pixel is completed by column 0 of the line after, which we treat as column W.
  assign wrap = (column == 8'd0);
  assign line_column = wrap ? width : column;
  assign line_sram = 3'(line_q + {line_q[1:0], 1'b0});

  // column / 8 of the window's three columns
  for (genvar column_index = 0; column_index < 3; column_index++) begin : g_read_step
    logic [7:0] tap_column;

    assign tap_column = line_column + 8'(column_index) - 8'd2;
    assign read_step[column_index] = tap_column[7:3];
  end

  // geometry of the next window, registered in the cycle after every update
  logic            geometry_clk;
  logic [2:0]      next_top_sram_q;
  logic [2:0]      next_line_sram_q;
  logic [2:0]      next_fetch_sram_q;
  logic            next_wrap_q;
  logic            next_first_column_q;
  logic            next_fetch_column_q;
  logic [2:0][4:0] next_read_step_q;
  logic [4:0]      next_fetch_step_q;

  hdn_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (rst | refresh_q),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (rst) begin
      next_top_sram_q <= 3'd0;
      next_wrap_q <= 1'b0;
      next_first_column_q <= 1'b0;
    end else begin
      next_top_sram_q <= line_column[2:0] + line_sram;
      next_wrap_q <= wrap;
      next_first_column_q <= (column == 8'd1);
    end
  end

  always_ff @(posedge geometry_clk) begin
    next_line_sram_q <= line_sram;
    next_fetch_sram_q <= wrap ? line_sram : line_column[2:0] + line_sram;
    next_fetch_column_q <= (9'(line_column) + 9'd1 < 9'(width));
    next_read_step_q <= read_step;
    next_fetch_step_q <= 5'((9'(line_column) + 9'd1) >> 3);
  end

  // taps, reads and fetches of the next window, one cycle later
  logic [1:0] bottom_line;
  logic [1:0] mid_line;
  logic [1:0] top_line;
  logic [2:0] write_sram;
  logic       sendable;
  logic [2:0] row_inside;
  logic [2:0] column_inside;
  logic [8:0] in_image;

  assign bottom_line = line_q[1:0];
  assign mid_line = bottom_line - 2'd1;
  assign top_line = bottom_line - 2'd2;
  assign write_sram = next_wrap_q ? next_line_sram_q + 3'd3 : next_top_sram_q;

  assign sendable = line_pixel_q[mid_line];
  assign row_inside[0] = line_pixel_q[top_line] & (line_frame_q[top_line] == line_frame_q[mid_line]);
  assign row_inside[1] = 1'b1;
  assign row_inside[2] = line_pixel_q[bottom_line] & (line_frame_q[bottom_line] == line_frame_q[mid_line]);
  assign column_inside[0] = ~next_first_column_q;
  assign column_inside[1] = 1'b1;
  assign column_inside[2] = ~next_wrap_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_inside
    assign in_image[tap] = row_inside[tap / 3] & column_inside[tap % 3];
  end

  logic [7:0]      next_read;
  logic [7:0][1:0] next_read_line;
  logic [7:0][1:0] next_read_column;
  logic [7:0]      next_fetch;
  logic [7:0][1:0] next_fetch_line;
  logic [7:0]      next_fetch_far;
  logic [7:0][1:0] next_fetch_target;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [2:0] tap;
      logic [1:0] tap_row;
      logic [2:0] distance;

      // SRAM k holds tap (k - t) mod 8
      tap = 3'(sram) - next_top_sram_q;
      tap_row = (tap >= 3'd6) ? 2'd2 : (tap >= 3'd3) ? 2'd1 : 2'd0;
      next_read[sram] = sendable & in_image[{1'b0, tap}];
      next_read_line[sram] = top_line + tap_row;
      next_read_column[sram] = 2'(tap - 3'(3 * tap_row));

      // header fetches: column c' + 1 of lines L - 2 and L - 1, or columns 0 and 1 of lines L - 1 and L
      next_fetch[sram] = 1'b0;
      next_fetch_line[sram] = mid_line;
      next_fetch_far[sram] = ~next_wrap_q;
      next_fetch_target[sram] = 2'b01;
      distance = 3'(sram) - next_fetch_sram_q;
      if (!next_wrap_q) begin
        if (distance == 3'd3) begin
          next_fetch[sram] = line_pixel_q[top_line] & next_fetch_column_q;
          next_fetch_line[sram] = top_line;
        end else if (distance == 3'd6) begin
          next_fetch[sram] = line_pixel_q[mid_line] & next_fetch_column_q;
          next_fetch_target[sram] = 2'b11;
        end
      end else begin
        case (distance)
          3'd5: begin
            next_fetch[sram] = line_pixel_q[mid_line];
            next_fetch_target[sram] = 2'b00;
          end
          3'd6: begin
            next_fetch[sram] = line_pixel_q[mid_line];
          end
          3'd0: begin
            next_fetch[sram] = line_pixel_q[bottom_line];
            next_fetch_line[sram] = bottom_line;
            next_fetch_target[sram] = 2'b10;
          end
          3'd1: begin
            next_fetch[sram] = line_pixel_q[bottom_line];
            next_fetch_line[sram] = bottom_line;
            next_fetch_target[sram] = 2'b11;
          end
          default: begin
            next_fetch[sram] = 1'b0;
          end
        endcase
      end
    end
  end

  logic                  next_clk;
  logic                  next_sendable_q;
  logic                  next_bank_q;
  logic                  next_first_q;
  logic [8:0]            next_inside_q;
  logic [7:0]            next_read_q;
  logic [7:0][1:0]       next_read_line_q;
  logic [7:0][1:0]       next_read_column_q;
  logic [7:0]            next_fetch_q;
  logic [7:0][1:0]       next_fetch_line_q;
  logic [7:0]            next_fetch_far_q;
  logic [7:0][1:0]       next_fetch_target_q;

  hdn_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (rst | taps_q),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_sendable_q <= 1'b0;
      next_bank_q <= 1'b0;
      next_first_q <= 1'b0;
      next_inside_q <= '0;
      next_read_q <= '0;
      next_fetch_q <= '0;
      next_write_q <= '0;
    end else begin
      next_sendable_q <= sendable;
      next_bank_q <= line_bank_q[mid_line];
      next_first_q <= line_sof_q[mid_line] & next_first_column_q;
      next_inside_q <= in_image;
      next_read_q <= next_read;
      next_fetch_q <= next_fetch;
      for (int sram = 0; sram < SRAMS; sram++) begin
        next_write_q[sram] <= (write_sram == 3'(sram));
      end
    end
  end

  always_ff @(posedge next_clk) begin
    next_read_line_q <= next_read_line;
    next_read_column_q <= next_read_column;
    next_fetch_line_q <= next_fetch_line;
    next_fetch_far_q <= next_fetch_far;
    next_fetch_target_q <= next_fetch_target;
  end

  assign window_sendable = next_sendable_q;
  assign window_bank = next_bank_q;
  assign window_first = next_first_q;
  assign tap_inside = next_inside_q;

  for (genvar lane = 0; lane < SRAMS; lane++) begin : g_lane_tap
    assign lane_tap[lane] = {1'b0, 3'(lane) - next_top_sram_q};
  end

  assign lane_tap[8] = 4'd8;

  // places of the next packet, one cycle later
  logic            places_clk;
  logic [7:0][5:0] next_read_place_q;
  logic [7:0][5:0] next_fetch_place_q;
  logic [5:0]      next_write_place_q;
  logic [5:0]      write_place;

  always_comb begin
    write_place = '0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      write_place = write_place | (write_place_q[sram] & {6{next_write_q[sram]}});
    end
  end

  hdn_clock_gate u_places_gate (
    .clk         (clk),
    .enable      (places_q),
    .test_enable (scan_en),
    .gated_clk   (places_clk)
  );

  always_ff @(posedge places_clk) begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [4:0] read_step_of_tap;

      case (next_read_column_q[sram])
        2'd0:    read_step_of_tap = next_read_step_q[0];
        2'd1:    read_step_of_tap = next_read_step_q[1];
        default: read_step_of_tap = next_read_step_q[2];
      endcase
      next_read_place_q[sram] <= add_places(line_base_q[next_read_line_q[sram]][sram], read_step_of_tap);
      next_fetch_place_q[sram] <= add_places(line_base_q[next_fetch_line_q[sram]][sram],
                                             next_fetch_far_q[sram] ? next_fetch_step_q : 5'd0);
    end
    next_write_place_q <= write_place;
  end

  // plan of the packet taken, copied in its cycle 2 once the packet before has made its last access
  logic            take_q;
  logic            take_pixel_q;
  logic            plan_clk;
  logic [7:0]      plan_read_q;
  logic [7:0][5:0] plan_read_place_q;
  logic [7:0]      plan_fetch_q;
  logic [7:0][5:0] plan_fetch_place_q;
  logic [7:0][1:0] plan_target_q;
  logic [7:0]      plan_write_q;
  logic [5:0]      plan_write_place_q;
  logic            plan_wrap_q;
  logic            plan_raw_inside_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= packet_take;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      take_pixel_q <= packet_pixel;
    end
  end

  hdn_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (rst | take_q),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (rst) begin
      plan_read_q <= '0;
      plan_fetch_q <= '0;
      plan_write_q <= '0;
    end else begin
      plan_read_q <= next_read_q;
      plan_fetch_q <= next_fetch_q;
      plan_write_q <= next_write_q & {8{take_pixel_q}};
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_read_place_q <= next_read_place_q;
    plan_fetch_place_q <= next_fetch_place_q;
    plan_target_q <= next_fetch_target_q;
    plan_write_place_q <= next_write_place_q;
    plan_wrap_q <= next_wrap_q;
    plan_raw_inside_q <= next_inside_q[8];
  end

  // schedule: the header reaches stage 5 in cycle 6, and stage 5 holds bin word c - 8 in cycle c - 1
  logic       schedule_start;
  logic       stage5_word;
  logic [5:0] cycle_q;
  logic       cut_q;
  logic       restart_q;
  logic       running;
  logic       live;

  assign schedule_start = stage5_valid & stage5_marks[1] & ~stage5_marks[0];
  assign stage5_word = stage5_valid & ~stage5_marks[1] & ~stage5_marks[0];
  assign running = (cycle_q != 6'd0);
  assign live = running & ~cut_q & stage5_word;

  // A restart header that cuts a packet at bin word 1 takes over the counter in that packet's cycle 8, so the
  // packet's own steps in cycles 9 and 10 are timed by this shift of its start instead.
  logic [10:7] taken_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_start_q <= '0;
    end else begin
      taken_start_q <= {taken_start_q[9:7], schedule_start & ~stage5_marks[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= 6'd0;
      cut_q <= 1'b0;
      restart_q <= 1'b0;
    end else if (schedule_start) begin
      cycle_q <= START_CYCLE;
      cut_q <= 1'b0;
      restart_q <= stage5_marks[2];
    end else if (running) begin
      cycle_q <= (cycle_q == LAST_WORD_CYCLE) ? 6'd0 : cycle_q + 6'd1;
      cut_q <= cut_q | ~stage5_word;
    end
  end

  // access of the next cycle, decoded a cycle ahead
  function automatic logic [5:0] access_kind(input logic [5:0] cycle);
    logic       read;
    logic       fetch;
    logic       write;
    logic [2:0] row;

    read = 1'b0;
    fetch = 1'b0;
    write = 1'b0;
    row = 3'd0;
    case (cycle)
      6'd8:  read = 1'b1;
      6'd9:  fetch = 1'b1;
      6'd10: write = 1'b1;
      6'd14: begin
        read = 1'b1;
        row = 3'd1;
      end
      6'd17: begin
        write = 1'b1;
        row = 3'd1;
      end
      6'd21: begin
        read = 1'b1;
        row = 3'd2;
      end
      6'd24: begin
        write = 1'b1;
        row = 3'd2;
      end
      6'd28: begin
        read = 1'b1;
        row = 3'd3;
      end
      6'd31: begin
        write = 1'b1;
        row = 3'd3;
      end
      6'd35: begin
        read = 1'b1;
        row = 3'd4;
      end
      6'd36: begin
        write = 1'b1;
        row = 3'd4;
      end
      default: begin
        read = 1'b0;
      end
    endcase
    return {read, fetch, write, row};
  endfunction

  logic       read_next;
  logic       fetch_next;
  logic       write_next;
  logic [2:0] row_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      {read_next, fetch_next, write_next, row_next} <= '0;
    end else if (schedule_start) begin
      {read_next, fetch_next, write_next, row_next} <= access_kind(START_CYCLE + 6'd1);
    end else if (running) begin
      {read_next, fetch_next, write_next, row_next} <= access_kind(cycle_q + 6'd2);
    end else begin
      {read_next, fetch_next, write_next, row_next} <= '0;
    end
  end

  // A restart header can cut the packet before it while that packet's plan is still in use. Its own plan is
  // fixed (pixel (0, 0) into place 0 of SRAM 0, no reads, no fetches), so it bypasses the plan.
  logic [7:0]      read_access;
  logic [7:0]      fetch_access;
  logic [7:0]      write_access;
  logic [7:0]      access;
  logic [7:0][7:0] address_next;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [5:0] place;

      read_access[sram] = live & read_next & ~restart_q & plan_read_q[sram];
      fetch_access[sram] = live & fetch_next & ~restart_q & plan_fetch_q[sram];
      write_access[sram] = live & write_next & (restart_q ? (sram == 0) : plan_write_q[sram]);
      access[sram] = read_access[sram] | fetch_access[sram] | write_access[sram];
      if (write_next) begin
        place = restart_q ? 6'd0 : plan_write_place_q;
      end else if (fetch_next) begin
        place = plan_fetch_place_q[sram];
      end else begin
        place = plan_read_place_q[sram];
      end
      address_next[sram] = {place, 2'b00} + {2'b00, place} + {5'd0, row_next};
    end
  end

  logic [7:0]      enable_q;
  logic [7:0]      write_q;
  logic [7:0]      read_q;
  logic [7:0]      fetch_q;
  logic [7:0]      row_load_q;
  logic [7:0]      fetch_done_q;
  logic [7:0][7:0] address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
      fetch_q <= '0;
      row_load_q <= '0;
      fetch_done_q <= '0;
    end else begin
      enable_q <= access;
      write_q <= write_access;
      read_q <= read_access;
      fetch_q <= fetch_access;
      row_load_q <= read_q;
      fetch_done_q <= fetch_q;
    end
  end

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_address
    logic address_clk;

    hdn_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (access[sram]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q[sram] <= address_next[sram];
    end
  end

  // write register: payload q of the incoming pixel from stage 2 (cycle 3 + q) into slot q mod 7
  logic       stage2_header;
  logic       stage2_word;
  logic [6:0] gather_slot_q;
  logic [2:0] gather_row_q;
  logic [6:0] slot_load;
  logic       clear_tail;

  assign stage2_header = stage2_valid & stage2_marks[1] & ~stage2_marks[0];
  assign stage2_word = stage2_valid & ~stage2_marks[1] & ~stage2_marks[0];
  assign slot_load = (stage2_header ? 7'b0000001 : 7'd0) | (gather_slot_q & {7{stage2_word}});
  assign clear_tail = stage2_word & gather_slot_q[0] & (gather_row_q == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_slot_q <= 7'd0;
      gather_row_q <= 3'd0;
    end else if (stage2_header) begin
      gather_slot_q <= 7'b0000010;
      gather_row_q <= 3'd0;
    end else if (stage2_word) begin
      gather_slot_q <= {gather_slot_q[5:0], gather_slot_q[6]};
      if (gather_slot_q[6]) begin
        gather_row_q <= gather_row_q + 3'd1;
      end
    end
  end

  // One copy for SRAMs 0 to 3 and one for SRAMs 4 to 7, so that only the stage crosses the block.
  logic [1:0][ROW_BITS-1:0] write_row;

  for (genvar copy = 0; copy < 2; copy++) begin : g_write_copy
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [35:0] slot_q;

      // The last row has five payloads, so its two spare slots are cleared with payload 28.
      if (slot >= 5) begin : g_tail
        hdn_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_load[slot] | clear_tail),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_q <= clear_tail ? 36'd0 : stage2_payload;
        end
      end else begin : g_head
        hdn_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_load[slot]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_q <= stage2_payload;
        end
      end

      assign write_row[copy][PAYLOAD_BITS * slot +: PAYLOAD_BITS] = slot_q;
    end
  end

  // the eight SRAMs
  logic [7:0][255:0] read_data;
  logic [7:0]        sram_clk;

  // SRAM clocks
  // Each SRAM's clock pulses only in the cycles whose chip enable is high. enable_q is a register, so it
  // settles a full cycle ahead of the edge that the gate passes. In cycles without access the read data
  // holds its last row.
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram_clock
    hdn_clock_gate u_sram_gate (
      .clk         (clk),
      .enable      (enable_q[sram]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[sram])
    );
  end

  hdn_wide_sram u_sram_0 (
    .clk        (sram_clk[0]),
    .enable     (enable_q[0]),
    .write      (write_q[0]),
    .address    (address_q[0]),
    .write_data ({4'd0, write_row[0]}),
    .read_data  (read_data[0])
  );

  hdn_wide_sram u_sram_1 (
    .clk        (sram_clk[1]),
    .enable     (enable_q[1]),
    .write      (write_q[1]),
    .address    (address_q[1]),
    .write_data ({4'd0, write_row[0]}),
    .read_data  (read_data[1])
  );

  hdn_wide_sram u_sram_2 (
    .clk        (sram_clk[2]),
    .enable     (enable_q[2]),
    .write      (write_q[2]),
    .address    (address_q[2]),
    .write_data ({4'd0, write_row[0]}),
    .read_data  (read_data[2])
  );

  hdn_wide_sram u_sram_3 (
    .clk        (sram_clk[3]),
    .enable     (enable_q[3]),
    .write      (write_q[3]),
    .address    (address_q[3]),
    .write_data ({4'd0, write_row[0]}),
    .read_data  (read_data[3])
  );

  hdn_wide_sram u_sram_4 (
    .clk        (sram_clk[4]),
    .enable     (enable_q[4]),
    .write      (write_q[4]),
    .address    (address_q[4]),
    .write_data ({4'd0, write_row[1]}),
    .read_data  (read_data[4])
  );

  hdn_wide_sram u_sram_5 (
    .clk        (sram_clk[5]),
    .enable     (enable_q[5]),
    .write      (write_q[5]),
    .address    (address_q[5]),
    .write_data ({4'd0, write_row[1]}),
    .read_data  (read_data[5])
  );

  hdn_wide_sram u_sram_6 (
    .clk        (sram_clk[6]),
    .enable     (enable_q[6]),
    .write      (write_q[6]),
    .address    (address_q[6]),
    .write_data ({4'd0, write_row[1]}),
    .read_data  (read_data[6])
  );

  hdn_wide_sram u_sram_7 (
    .clk        (sram_clk[7]),
    .enable     (enable_q[7]),
    .write      (write_q[7]),
    .address    (address_q[7]),
    .write_data ({4'd0, write_row[1]}),
    .read_data  (read_data[7])
  );

  // payload select, one copy for each group of four lanes: slot (j + 1) mod 7 in cycle 10 + j
  logic       select_clk;
  logic [1:0] select_tail_q;
  logic [1:0][6:0] select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_tail_q <= 2'd0;
    end else begin
      select_tail_q <= {select_tail_q[0], cycle_q == LAST_WORD_CYCLE};
    end
  end

  hdn_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (running | (|select_tail_q)),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    always_ff @(posedge select_clk) begin
      if (taken_start_q[9]) begin
        select_q[copy] <= 7'b0000010;
      end else begin
        select_q[copy] <= {select_q[copy][5:0], select_q[copy][6]};
      end
    end
  end

  // row registers, loaded only in the cycle after their tap's read
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_row
    logic                row_clk;
    logic [ROW_BITS-1:0] row_q;
    logic [35:0]         payload;

    hdn_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load_q[sram]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= read_data[sram][ROW_BITS-1:0];
    end

    always_comb begin
      payload = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        payload = payload | (row_q[PAYLOAD_BITS * slot +: PAYLOAD_BITS] & {36{select_q[sram / 4][slot]}});
      end
    end

    assign sram_data[sram] = payload;
  end

  // taps that come with the stream: the two headers before the incoming one
  logic [18:0] previous_header_q;
  logic [18:0] before_header_q;
  logic        stream_clk;

  hdn_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (packet_take | packet_restart),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    previous_header_q <= header;
    before_header_q <= previous_header_q;
  end

  // fetched headers for the next window, rows r - 1 and r, columns c - 1 to c + 1, taken in cycle 10
  logic [1:0][2:0][18:0] held_header_q;
  logic [1:0][1:0][18:0] fetched;
  logic                  held_clk;

  always_comb begin
    fetched = '0;
    for (int row = 0; row < 2; row++) begin
      for (int step = 0; step < 2; step++) begin
        for (int sram = 0; sram < SRAMS; sram++) begin
          fetched[row][step] = fetched[row][step] | (read_data[sram][18:0] &
            {19{fetch_done_q[sram] & (plan_target_q[sram] == {1'(row), 1'(step)})}});
        end
      end
    end
  end

  hdn_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (taken_start_q[10]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int row = 0; row < 2; row++) begin
      if (plan_wrap_q) begin
        held_header_q[row][1] <= fetched[row][0];
        held_header_q[row][2] <= fetched[row][1];
      end else begin
        held_header_q[row][0] <= held_header_q[row][1];
        held_header_q[row][1] <= held_header_q[row][2];
        held_header_q[row][2] <= fetched[row][1];
      end
    end
  end

  // taps for the weight unit, zero outside the image
  logic [8:0][18:0] tap_header;

  assign tap_header[0] = held_header_q[0][0];
  assign tap_header[1] = held_header_q[0][1];
  assign tap_header[2] = held_header_q[0][2];
  assign tap_header[3] = held_header_q[1][0];
  assign tap_header[4] = held_header_q[1][1];
  assign tap_header[5] = held_header_q[1][2];
  assign tap_header[6] = before_header_q;
  assign tap_header[7] = previous_header_q;
  assign tap_header[8] = header;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign tap_peak[tap] = tap_header[tap][18:12] & {7{next_inside_q[tap]}};
    assign tap_amplitude[tap] = tap_header[tap][11:0] & {12{next_inside_q[tap]}};
  end

  // lane operand controls, loaded in cycle 9 for bin words in cycles 10 to 41; lane 8 is the raw lane
  logic [8:0] lane_zero_q;
  logic       word_access_q;
  logic       word_delay_q;
  logic       lane_live_q;
  logic       lane_cut_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_zero_q <= '1;
    end else if (taken_start_q[9]) begin
      lane_zero_q <= {~plan_raw_inside_q, ~plan_read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_access_q <= 1'b0;
      word_delay_q <= 1'b0;
      lane_live_q <= 1'b0;
    end else begin
      word_access_q <= live;
      word_delay_q <= word_access_q;
      lane_live_q <= word_delay_q;
    end
  end

  // once a word of the window is missing, every later word is zero
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cut_q <= 1'b0;
    end else if (window_word_first) begin
      lane_cut_q <= ~lane_live_q;
    end else begin
      lane_cut_q <= lane_cut_q | ~lane_live_q;
    end
  end

  assign word_live = lane_live_q & (window_word_first | ~lane_cut_q);
  assign lane_force_zero = lane_zero_q | {9{~word_live}};

endmodule
