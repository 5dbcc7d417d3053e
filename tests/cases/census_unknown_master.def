# Hand-written input of the cell census: one component whose master no LEF
# holds, which checks/cell_census.py must refuse with a FAIL line
VERSION 5.8 ;
DESIGN telemetry_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_bank.spare SPAREx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
