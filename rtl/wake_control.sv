// Enables of the core root clock gates, core busy and the list-done event.
module wake_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       commit_pending,
  input  logic       commit_landed,
  input  logic       head_differs,
  input  logic       command_outstanding,
  input  logic [9:0] command_write_pointer,
  input  logic [9:0] command_read_pointer,
  input  logic       draw_busy,
  input  logic       draw_outstanding,
  input  logic       fetch_busy,
  input  logic       line_pending,
  input  logic       compose_busy,
  output logic       draw_enable,
  output logic       fetch_enable,
  output logic       compose_enable,
  output logic       core_busy,
  output logic       list_done
);

  logic [1:0] landed_delay;
  logic       commit_recent;
  logic       command_waiting;
  logic       list_running;

  // WAKE TERMS
  // The gates follow the commit itself and stay open two cycles after it
  // lands, until the new tail shows up as head_differs.
  assign commit_recent = commit_pending || commit_landed || landed_delay != 2'b00;
  assign command_waiting = command_write_pointer != command_read_pointer;
  assign list_running = head_differs || command_outstanding || command_waiting || draw_busy || draw_outstanding;

  // ENABLE REGISTERS
  // Every gate is held open during reset so that the gated units see it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      landed_delay <= 2'b00;
      draw_enable <= 1'b1;
      fetch_enable <= 1'b1;
      compose_enable <= 1'b1;
      core_busy <= 1'b0;
      list_done <= 1'b0;
    end else begin
      landed_delay <= {landed_delay[0], commit_landed};
      draw_enable <= commit_recent || list_running;
      fetch_enable <= commit_recent || list_running || fetch_busy || line_pending;
      compose_enable <= commit_recent || line_pending || compose_busy || fetch_busy;
      core_busy <= list_running;
      list_done <= core_busy && !list_running;
    end
  end

endmodule
