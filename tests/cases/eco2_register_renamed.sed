s/\\u_scoreboard\.ckpt_done\$_SDFF_PP0_ /\\u_scoreboard.ckpt_done_q /
