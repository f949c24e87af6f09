# Take every M6 to M7 via out of a floorplan's supply grid
/via6_7_/d
