// Reach of the store's set indices, bound into tpc_store

module store_index_check (
  input logic clk,
  input logic rst,
  input logic [1:0] ready_set,
  input logic [1:0] partner,
  input logic [1:0][1:0] done_queue,
  input logic [1:0] done_count,
  input logic drain_go,
  input logic xf_done,
  input logic [1:0] xf_done_set
);

  logic start = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    start <= 1'b0;
    if (rst)
      reset_seen <= 1'b1;
  end

  // The set arrays have three entries, so index 3 reads no entry. The queue
  // entries are not reset and only count once the queue holds them. Alone,
  // the store takes the address generator's done set as one it handed out,
  // and the engine task asserts that instead.
  always_comb begin
    if (start)
      assume (rst);
`ifdef STORE_ALONE
`ifndef FREE_DONE_SET
    if (xf_done)
      assume (xf_done_set != 2'd3);
`endif
    if (reset_seen) begin
      assert (ready_set != 2'd3);
      assert (partner != 2'd3);
      if (drain_go)
        assert (done_queue[0] != 2'd3);
      if (done_count != 2'd0)
        assert (done_queue[0] != 2'd3);
      if (done_count >= 2'd2)
        assert (done_queue[1] != 2'd3);
    end
`else
    if (reset_seen && xf_done)
      assert (xf_done_set != 2'd3);
`endif
  end

endmodule

bind tpc_store store_index_check u_index_check (.*);
