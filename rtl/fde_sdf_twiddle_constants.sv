// Fixed W64 and W16 twiddle factors: {COS, SIN} of table entry 4*index, 1.0 = 8192
module fde_sdf_twiddle_constants (
  input  logic [3:0]  index,
  output logic [27:0] coefficient
);

  logic [13:0] cosine;
  logic [13:0] sine;

  always_comb begin
    case (index)
      4'd0:    begin cosine = 14'd8192; sine = 14'd0;    end
      4'd1:    begin cosine = 14'd8153; sine = 14'd803;  end
      4'd2:    begin cosine = 14'd8035; sine = 14'd1598; end
      4'd3:    begin cosine = 14'd7839; sine = 14'd2378; end
      4'd4:    begin cosine = 14'd7568; sine = 14'd3135; end
      4'd5:    begin cosine = 14'd7225; sine = 14'd3862; end
      4'd6:    begin cosine = 14'd6811; sine = 14'd4551; end
      4'd7:    begin cosine = 14'd6333; sine = 14'd5197; end
      4'd8:    begin cosine = 14'd5793; sine = 14'd5793; end
      4'd9:    begin cosine = 14'd5197; sine = 14'd6333; end
      4'd10:   begin cosine = 14'd4551; sine = 14'd6811; end
      4'd11:   begin cosine = 14'd3862; sine = 14'd7225; end
      4'd12:   begin cosine = 14'd3135; sine = 14'd7568; end
      4'd13:   begin cosine = 14'd2378; sine = 14'd7839; end
      4'd14:   begin cosine = 14'd1598; sine = 14'd8035; end
      default: begin cosine = 14'd803;  sine = 14'd8153; end
    endcase
  end

  assign coefficient = {cosine, sine};

endmodule
