run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
trial delay script,placement,before 3722a51 (RTL in progress),-1.947,-68.7,not run,30262,not run,770222,groute-fifo-variants.rst
trial default script,placement,before 3722a51 (RTL in progress),-28.71,-16132,not run,not run,not run,705113,synth-abc-script.rst
trial FIFO column,placement,before 3722a51 (RTL in progress),-1.352,-79.0,not run,39090,not run,770222,groute-fifo-variants.rst
ci 3722a51,placement,3722a51,-6.364,-253.0,not run,not run,not run,852067,place-mean-carry.rst
Kogge-Stone carry map and setup repair,placement,the commit "Map carry chains as Kogge-Stone prefix trees",-0.209,-0.745,not run,not run,not run,885255,place-mean-carry.rst
