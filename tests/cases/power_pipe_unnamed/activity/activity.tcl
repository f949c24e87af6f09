set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_pipe0.u_fd.saturated_q.CLK)" {2e+09 0.5}
set "::so::activity(u_pipe0.u_fd.saturated_q.QN)" {1e+08 0.5}
set "::so::activity(pipe_spare_q.CLK)" {2e+09 0.5}
set "::so::activity(pipe_spare_q.QN)" {1e+08 0.5}
foreach {objects setter} {} {}
