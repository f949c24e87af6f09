set "::so::activity(core_clk)" {2e+09 0.5}
foreach {objects setter} {} {}
