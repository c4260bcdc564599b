module crossbar (
  input  logic [3:0][3:0]   egress_valid,
  input  logic [3:0][119:0] egress_data,
  output logic [3:0][3:0]   egress_credit,
  output logic [3:0][3:0]   ingress_valid,
  output logic [3:0][119:0] ingress_data,
  input  logic [3:0][3:0]   ingress_credit
);

  // lane s to d: egress lane d of partition s feeds ingress lane s of partition d
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int destination = 0; destination < 4; destination++) begin
        ingress_valid[destination][source] = egress_valid[source][destination];
        ingress_data[destination][30*source +: 30] = egress_data[source][30*destination +: 30];
        egress_credit[source][destination] = ingress_credit[destination][source];
      end
    end
  end

endmodule
