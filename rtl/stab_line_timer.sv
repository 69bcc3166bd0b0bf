// Output line timer running four line periods plus the pipeline constant behind the input.
module stab_line_timer #(parameter int LINE_SAMPLES = 2048, localparam int COLUMN_BITS = $clog2(LINE_SAMPLES)) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_valid,
  input  logic                   s_sol,
  input  logic                   s_sof,
  input  logic                   cfg_stab_en,
  input  logic [2:0]             cfg_band_log,
  input  logic [COLUMN_BITS-1:0] cfg_pic_lines,
  input  logic signed [2:0]      line_offset,     // integer line shift of the active correction
  output logic [2:0]             write_bank,
  output logic [11:0]            tap_banks,       // bank of tap j at bits 3j+2:3j
  output logic                   read_start,
  output logic                   load_identity,
  output logic                   load_pending,
  output logic                   out_valid,
  output logic                   out_sol,
  output logic                   out_sof
);

  // Phases of the output line period. Phase 0 follows the edge that takes the input line four periods earlier. The
  // first sample of an output line reaches the port register at phase 61, four line periods and 61 edges after it was
  // taken. Its bank requests start at phase 38, and one phase earlier for every register or read cycle that the 4K
  // derivative adds to the path from the banks to the port.
  localparam int LINE_CYCLES  = stab_pkg::line_cycles(LINE_SAMPLES);
  localparam int PHASE_BITS   = $clog2(LINE_CYCLES);
  localparam int LIMIT_PHASE  = 1;
  localparam int TAP_PHASE    = 3;
  localparam int READ_PHASE   = 34 - stab_pkg::read_lead(LINE_SAMPLES);
  localparam int OUT_PHASE    = 59;

  logic                          line_begin;
  logic                          boundary;
  logic [PHASE_BITS-1:0]         phase;
  logic [2:0]                    ring;
  logic [3:0]                    event_valid;
  logic [3:0]                    event_sof;
  logic [11:0]                   event_bank;
  logic                          current_valid;
  logic                          current_sof;
  logic [2:0]                    current_bank;
  logic [COLUMN_BITS-1:0]        line;
  logic                          out_stab_en;
  logic [2:0]                    out_band_log;
  logic [COLUMN_BITS-1:0]        out_pic_lines;
  logic [7:0]                    band_lines;
  logic                          picture;
  logic signed [COLUMN_BITS+1:0] low_gap;
  logic signed [COLUMN_BITS+1:0] high_gap;
  logic signed [2:0]             limit_low;
  logic signed [2:0]             limit_high;

  // Offsets beyond three lines act like three, so hold them to -4..3
  function automatic logic signed [2:0] saturate_gap(input logic signed [COLUMN_BITS+1:0] gap);
    if (gap < -(COLUMN_BITS + 2)'(4)) begin
      return -3'sd4;
    end
    if (gap > (COLUMN_BITS + 2)'(3)) begin
      return 3'sd3;
    end
    return gap[2:0];
  endfunction

  function automatic logic [2:0] tap_bank(input logic [2:0] bank, input logic signed [2:0] shift, input logic [1:0] tap,
                                          input logic signed [2:0] low, input logic signed [2:0] high);
    logic signed [3:0] offset;
    offset = 4'(shift) - 4'sd1 + signed'({2'b00, tap});
    if (offset < 4'(low)) begin
      offset = 4'(low);
    end
    if (offset > 4'(high)) begin
      offset = 4'(high);
    end
    return bank + offset[2:0];
  endfunction

  // LINE PHASE
  assign line_begin = s_valid & s_sol;
  assign boundary   = line_begin | (phase == PHASE_BITS'(LINE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (boundary) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_BITS'(1);
    end
  end

  // BANK RING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring       <= '0;
      write_bank <= '0;
    end else if (line_begin) begin
      ring       <= ring + 3'd1;
      write_bank <= ring;
    end
  end

  // LINE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid   <= '0;
      event_sof     <= '0;
      event_bank    <= '0;
      current_valid <= 1'b0;
      current_sof   <= 1'b0;
      current_bank  <= '0;
    end else if (boundary) begin
      event_valid   <= {event_valid[2:0], line_begin};
      event_sof     <= {event_sof[2:0], line_begin & s_sof};
      event_bank    <= {event_bank[8:0], ring};
      current_valid <= event_valid[3];
      current_sof   <= event_sof[3];
      current_bank  <= event_bank[11:9];
    end
  end

  // OUTPUT LINE AND SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line          <= '0;
      out_stab_en   <= 1'b0;
      out_band_log  <= 3'd7;
      out_pic_lines <= COLUMN_BITS'(stab_pkg::pic_lines_reset(LINE_SAMPLES));
    end else if (phase == '0 && current_valid) begin
      if (current_sof) begin
        line          <= '0;
        out_stab_en   <= cfg_stab_en;
        out_band_log  <= cfg_band_log;
        out_pic_lines <= cfg_pic_lines;
      end else begin
        line <= line + COLUMN_BITS'(1);
      end
    end
  end

  // TAP LIMITS
  assign band_lines = 8'd1 << out_band_log;
  assign picture    = line >= COLUMN_BITS'(band_lines);
  assign low_gap    = (COLUMN_BITS + 2)'(band_lines) - (COLUMN_BITS + 2)'(line);
  assign high_gap   = (COLUMN_BITS + 2)'(band_lines) + (COLUMN_BITS + 2)'(out_pic_lines) - (COLUMN_BITS + 2)'(1) - (COLUMN_BITS + 2)'(line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_low     <= '0;
      limit_high    <= '0;
      load_identity <= 1'b0;
      load_pending  <= 1'b0;
    end else if (phase == PHASE_BITS'(LIMIT_PHASE)) begin
      limit_low     <= picture ? saturate_gap(low_gap) : 3'sd0;
      limit_high    <= picture ? saturate_gap(high_gap) : 3'sd0;
      load_identity <= current_valid & (current_sof | (line == COLUMN_BITS'(band_lines) & !out_stab_en));
      load_pending  <= current_valid & (line == COLUMN_BITS'(band_lines)) & out_stab_en;
    end else begin
      load_identity <= 1'b0;
      load_pending  <= 1'b0;
    end
  end

  // TAP BANKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_banks <= '0;
    end else if (phase == PHASE_BITS'(TAP_PHASE)) begin
      tap_banks[2:0]  <= tap_bank(current_bank, line_offset, 2'd0, limit_low, limit_high);
      tap_banks[5:3]  <= tap_bank(current_bank, line_offset, 2'd1, limit_low, limit_high);
      tap_banks[8:6]  <= tap_bank(current_bank, line_offset, 2'd2, limit_low, limit_high);
      tap_banks[11:9] <= tap_bank(current_bank, line_offset, 2'd3, limit_low, limit_high);
    end
  end

  // READ AND OUTPUT WINDOWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      out_valid  <= 1'b0;
      out_sol    <= 1'b0;
      out_sof    <= 1'b0;
    end else begin
      read_start <= current_valid & (phase == PHASE_BITS'(READ_PHASE));
      out_sol    <= current_valid & (phase == PHASE_BITS'(OUT_PHASE));
      out_sof    <= current_valid & (phase == PHASE_BITS'(OUT_PHASE)) & current_sof;
      if (phase == PHASE_BITS'(OUT_PHASE)) begin
        out_valid <= current_valid;
      end else if (phase == PHASE_BITS'(OUT_PHASE + LINE_SAMPLES)) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
