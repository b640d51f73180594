module lsq_slice_age_select
  import lsq_pkg::*;
#(
  parameter bit YOUNGEST = 1'b0
) (
  input  logic [LSQ_ENTRIES-1:0] candidate,
  input  logic [LSQ_ENTRIES-1:0] older [LSQ_ENTRIES],
  output logic [LSQ_ENTRIES-1:0] select
);

  // a candidate is selected when no other candidate beats it in age
  for (genvar j = 0; j < LSQ_ENTRIES; j++) begin : g_entry
    logic [LSQ_ENTRIES-1:0] beaten_by;

    for (genvar k = 0; k < LSQ_ENTRIES; k++) begin : g_other
      if (YOUNGEST) begin : g_younger
        assign beaten_by[k] = older[k][j];
      end else begin : g_older
        assign beaten_by[k] = older[j][k];
      end
    end

    assign select[j] = candidate[j] && !(|(candidate & beaten_by));
  end

endmodule
