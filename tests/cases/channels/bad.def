VERSION 5.8 ;
DESIGN channels ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 120000 ) ;
COMPONENTS 3 ;
    - u_part0 tracker_part + FIXED ( 2000 2000 ) N ;
    - u_part1 tracker_part + FIXED ( 2000 42000 ) FS ;
    - u_part2 tracker_part + FIXED ( 2000 84100 ) N ;
END COMPONENTS
END DESIGN
