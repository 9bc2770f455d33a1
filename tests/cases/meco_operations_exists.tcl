create_net {clk_core}
