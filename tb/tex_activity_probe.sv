module tex_activity_probe;

  int id = -1;

  initial begin
    id = tex_activity_pkg::register_gate($sformatf("%m"));
  end

endmodule

bind tex_clock_gate tex_activity_probe u_activity_probe ();
