bind rsu rsu_port_trace u_port_trace (.*);
