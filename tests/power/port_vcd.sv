// The bench's workload with the block's ports dumped, for the router's power estimate
module port_vcd;

    kpiv_tb tb ();

    initial begin
        string file;
        if (!$value$plusargs("vcd=%s", file))
            file = "ports.vcd";
        $dumpfile(file);
        $dumpvars(0, tb);
    end

endmodule
