// Class match of one beat: a pixel is drivable when its label equals an enabled class ID
module fsp_ingress_classify (
  input  logic [127:0]    labels,
  input  logic [7:0][7:0] class_id,
  input  logic [7:0]      class_enable,
  output logic [15:0]     drivable
);

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      drivable[pixel] = 1'b0;
      for (int id = 0; id < 8; id++) begin
        if (class_enable[id] && (labels[8*pixel +: 8] == class_id[id])) begin
          drivable[pixel] = 1'b1;
        end
      end
    end
  end

endmodule
