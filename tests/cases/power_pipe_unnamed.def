VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_pipe0.u_fd.saturated_q SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - pipe_spare_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_to_pipe ( pipe_spare_q QN ) ( u_pipe0.u_fd.saturated_q D ) ;
END NETS
END DESIGN
