module rsu_load_dump;

  // value dump of the block for the load profile
  string path;

  initial begin
    if ($value$plusargs("load_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, rsu_tb.dut);
    end
  end

endmodule

bind rsu_tb rsu_load_dump u_load_dump ();
