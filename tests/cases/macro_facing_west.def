VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202500 135000 ) ;
COMPONENTS 10 ;
    - u_elastic0.u_rf.u_macro fakeregfile_32x46 + FIXED ( 17010 110970 ) FN ;
    - u_elastic1.u_rf.u_macro fakeregfile_32x46 + FIXED ( 17010 77220 ) FN ;
    - u_elastic2.u_rf.u_macro fakeregfile_32x46 + FIXED ( 17010 43470 ) FN ;
    - u_elastic3.u_rf.u_macro fakeregfile_32x46 + FIXED ( 17010 9720 ) FN ;
    - u_delay0.u_ram.u_macro fakeram7_128x64 + FIXED ( 48114 107730 ) FN ;
    - u_delay1.u_ram.u_macro fakeram7_128x64 + FIXED ( 48114 73980 ) N ;
    - u_delay2.u_ram.u_macro fakeram7_128x64 + FIXED ( 48114 40230 ) FN ;
    - u_delay3.u_ram.u_macro fakeram7_128x64 + FIXED ( 48114 6480 ) FN ;
    - u_pipe0.u_ram.u_macro fakeram7_64x256 + FIXED ( 84834 77490 ) FN ;
    - u_pipe1.u_ram.u_macro fakeram7_64x256 + FIXED ( 84834 10080 ) FN ;
END COMPONENTS
END DESIGN
