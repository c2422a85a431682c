// Saturating event counters of the core domain.
module event_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_counters,

  input  logic        ev_drop_tag,
  input  logic        ev_drop_window,
  input  logic        ev_drop_duplicate,
  input  logic        ev_data_parity,
  input  logic        ev_poison,
  input  logic        ev_header_parity,
  input  logic        ev_write_error,
  input  logic        ev_desc_reject,
  input  logic        ev_key_error,
  input  logic        ev_completion,

  output logic [15:0] count_drop_tag,
  output logic [15:0] count_drop_window,
  output logic [15:0] count_drop_duplicate,
  output logic [15:0] count_data_parity,
  output logic [15:0] count_poison,
  output logic [15:0] count_header_parity,
  output logic [15:0] count_write_errors,
  output logic [15:0] count_desc_rejects,
  output logic [15:0] count_key_errors,
  output logic [15:0] count_completions
);

  localparam int EVENTS = 10;

  logic [EVENTS-1:0]       event_pulse;
  logic [EVENTS-1:0][15:0] counter;     // packed, so synthesis infers no memory

  assign event_pulse = {ev_completion, ev_key_error, ev_desc_reject, ev_write_error, ev_header_parity,
                        ev_poison, ev_data_parity, ev_drop_duplicate, ev_drop_window, ev_drop_tag};

  // COUNTERS
  // Completions wrap at 65,536, every other counter stops at 0xFFFF.
  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset || clear_counters)
        counter[i] <= 16'd0;
      else if (event_pulse[i] && (i == EVENTS - 1 || counter[i] != 16'hFFFF))
        counter[i] <= counter[i] + 16'd1;
    end
  end

  assign count_drop_tag       = counter[0];
  assign count_drop_window    = counter[1];
  assign count_drop_duplicate = counter[2];
  assign count_data_parity    = counter[3];
  assign count_poison         = counter[4];
  assign count_header_parity  = counter[5];
  assign count_write_errors   = counter[6];
  assign count_desc_rejects   = counter[7];
  assign count_key_errors     = counter[8];
  assign count_completions    = counter[9];

endmodule
