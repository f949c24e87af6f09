# Obstruction on M7 over reserved band 2
/^  OBS$/a\
    LAYER M7 ;\
     RECT  125.000 50.000 130.000 60.000 ;
