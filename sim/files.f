sim/fakeregfile_32x46.sv
sim/fakeram7_128x64.sv
sim/fakeram7_64x256.sv
sim/ICGx1_ASAP7_75t_R.sv
