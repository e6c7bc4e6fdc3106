grade,view,mode,check,class,x1_ps,bound_ps,shift_ps,ends,listed_ps,verdict
1125,osb_slice,func,setup,inside,250.0,161.0,-89.0,0,,pass
1125,osb_slice,func,setup,inputs,138.1,112.9,-25.2,0,,pass
1125,osb_slice,func,setup,outputs,74.3,28.4,-45.9,0,,pass
1125,osb_slice,func,setup,sram,176.7,117.7,-59.0,0,,pass
1125,osb_slice,func,setup,clock_gating,160.2,112.2,-48.0,0,,pass
1125,osb_slice,func,hold,inside,10.1,-2.0,-12.1,1,-2.0,accepted
1125,osb_slice,func,hold,inputs,10.7,-4.8,-15.5,42,-4.8,accepted
1125,osb_slice,func,hold,outputs,8.8,0.2,-8.6,0,,pass
1125,osb_slice,func,hold,sram,23.6,0.5,-23.1,0,,pass
1125,osb_slice,func,hold,clock_gating,108.3,83.2,-25.1,0,,pass
1125,osb_slice,shift,setup,inside,9361.0,9272.0,-89.0,0,,pass
1125,osb_slice,shift,setup,inputs,9249.1,9223.9,-25.2,0,,pass
1125,osb_slice,shift,setup,outputs,9185.3,9139.4,-45.9,0,,pass
1125,osb_slice,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1125,osb_slice,shift,setup,clock_gating,9271.2,9223.2,-48.0,0,,pass
1125,osb_slice,shift,hold,inside,10.1,-2.0,-12.1,1,-2.0,accepted
1125,osb_slice,shift,hold,inputs,10.7,-4.8,-15.5,42,-4.8,accepted
1125,osb_slice,shift,hold,outputs,8.8,0.2,-8.6,0,,pass
1125,osb_slice,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1125,osb_slice,shift,hold,clock_gating,108.3,83.2,-25.1,0,,pass
1125,osb_xbar,func,setup,inside,361.7,321.8,-39.9,0,,pass
1125,osb_xbar,func,setup,inputs,160.9,111.2,-49.7,0,,pass
1125,osb_xbar,func,setup,outputs,110.2,91.9,-18.3,0,,pass
1125,osb_xbar,func,setup,clock_gating,247.0,240.6,-6.4,0,,pass
1125,osb_xbar,func,hold,inside,10.2,6.0,-4.2,0,,pass
1125,osb_xbar,func,hold,inputs,10.3,3.2,-7.1,0,,pass
1125,osb_xbar,func,hold,outputs,19.2,13.9,-5.3,0,,pass
1125,osb_xbar,func,hold,clock_gating,112.0,109.3,-2.7,0,,pass
1125,osb_xbar,shift,setup,inside,9472.7,9432.8,-39.9,0,,pass
1125,osb_xbar,shift,setup,inputs,9271.9,9222.2,-49.7,0,,pass
1125,osb_xbar,shift,setup,outputs,9221.2,9202.9,-18.3,0,,pass
1125,osb_xbar,shift,setup,clock_gating,9358.0,9351.6,-6.4,0,,pass
1125,osb_xbar,shift,hold,inside,10.2,6.0,-4.2,0,,pass
1125,osb_xbar,shift,hold,inputs,10.3,3.2,-7.1,0,,pass
1125,osb_xbar,shift,hold,outputs,19.2,13.9,-5.3,0,,pass
1125,osb_xbar,shift,hold,clock_gating,112.0,109.3,-2.7,0,,pass
1125,osb_top,func,setup,inside_top,202.2,166.7,-35.5,0,,pass
1125,osb_top,func,setup,inputs,122.8,99.9,-22.9,0,,pass
1125,osb_top,func,setup,outputs,141.5,132.8,-8.7,0,,pass
1125,osb_top,func,setup,into_partitions,220.4,153.2,-67.2,0,,pass
1125,osb_top,func,setup,out_of_partitions,170.1,144.4,-25.7,0,,pass
1125,osb_top,func,setup,between_partitions,467.6,431.5,-36.1,0,,pass
1125,osb_top,func,setup,clock_gating,99.5,79.9,-19.6,0,,pass
1125,osb_top,func,hold,inside_top,10.3,6.2,-4.1,0,,pass
1125,osb_top,func,hold,inputs,20.4,7.0,-13.4,0,,pass
1125,osb_top,func,hold,outputs,45.1,45.1,0.0,0,,pass
1125,osb_top,func,hold,into_partitions,29.6,25.1,-4.5,0,,pass
1125,osb_top,func,hold,out_of_partitions,31.5,27.6,-3.9,0,,pass
1125,osb_top,func,hold,between_partitions,47.4,43.1,-4.3,0,,pass
1125,osb_top,func,hold,clock_gating,79.7,76.9,-2.8,0,,pass
1125,osb_top,shift,setup,inside_top,450.1,434.0,-16.1,0,,pass
1125,osb_top,shift,setup,inputs,880.5,880.5,0.0,0,,pass
1125,osb_top,shift,setup,outputs,8958.7,8958.2,-0.5,0,,pass
1125,osb_top,shift,setup,into_partitions,9331.4,9264.2,-67.2,0,,pass
1125,osb_top,shift,setup,out_of_partitions,9281.1,9255.4,-25.7,0,,pass
1125,osb_top,shift,setup,between_partitions,9578.6,9542.5,-36.1,0,,pass
1125,osb_top,shift,setup,clock_gating,9210.5,9190.9,-19.6,0,,pass
1125,osb_top,shift,hold,inside_top,10.3,6.2,-4.1,0,,pass
1125,osb_top,shift,hold,inputs,20.4,7.0,-13.4,0,,pass
1125,osb_top,shift,hold,outputs,45.1,45.1,0.0,0,,pass
1125,osb_top,shift,hold,into_partitions,29.6,25.1,-4.5,0,,pass
1125,osb_top,shift,hold,out_of_partitions,31.5,27.6,-3.9,0,,pass
1125,osb_top,shift,hold,between_partitions,47.4,43.1,-4.3,0,,pass
1125,osb_top,shift,hold,clock_gating,79.7,76.9,-2.8,0,,pass
1125,flat,func,setup,inside_top,202.2,166.7,-35.5,0,,pass
1125,flat,func,setup,inputs,120.6,94.4,-26.2,0,,pass
1125,flat,func,setup,outputs,128.3,113.4,-14.9,0,,pass
1125,flat,func,setup,into_partitions,218.0,130.6,-87.4,0,,pass
1125,flat,func,setup,out_of_partitions,165.9,105.0,-60.9,0,,pass
1125,flat,func,setup,between_partitions,468.5,381.8,-86.7,0,,pass
1125,flat,func,setup,inside_slices,250.0,161.0,-89.0,0,,pass
1125,flat,func,setup,inside_crossbar,361.7,321.8,-39.9,0,,pass
1125,flat,func,setup,sram,176.7,117.7,-59.0,0,,pass
1125,flat,func,setup,clock_gating,97.2,74.4,-22.8,0,,pass
1125,flat,func,hold,inside_top,10.3,6.2,-4.1,0,,pass
1125,flat,func,hold,inputs,13.9,-2.3,-16.2,3,-2.3,accepted
1125,flat,func,hold,outputs,45.1,35.8,-9.3,0,,pass
1125,flat,func,hold,into_partitions,29.6,13.9,-15.7,0,,pass
1125,flat,func,hold,out_of_partitions,54.7,28.3,-26.4,0,,pass
1125,flat,func,hold,between_partitions,47.6,34.5,-13.1,0,,pass
1125,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1125,flat,func,hold,clock_gating,79.7,76.2,-3.5,0,,pass
1125,flat,shift,setup,inside_top,450.1,434.0,-16.1,0,,pass
1125,flat,shift,setup,inputs,880.5,880.5,0.0,0,,pass
1125,flat,shift,setup,outputs,8958.7,8958.2,-0.5,0,,pass
1125,flat,shift,setup,into_partitions,9329.0,9241.6,-87.4,0,,pass
1125,flat,shift,setup,out_of_partitions,9276.9,9216.0,-60.9,0,,pass
1125,flat,shift,setup,between_partitions,9579.5,9492.8,-86.7,0,,pass
1125,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1125,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1125,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1125,flat,shift,setup,clock_gating,9208.2,9185.4,-22.8,0,,pass
1125,flat,shift,hold,inside_top,10.3,6.2,-4.1,0,,pass
1125,flat,shift,hold,inputs,13.9,-2.3,-16.2,3,-2.3,accepted
1125,flat,shift,hold,outputs,45.1,35.8,-9.3,0,,pass
1125,flat,shift,hold,into_partitions,29.6,13.9,-15.7,0,,pass
1125,flat,shift,hold,out_of_partitions,54.7,28.3,-26.4,0,,pass
1125,flat,shift,hold,between_partitions,47.6,34.5,-13.1,0,,pass
1125,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1125,flat,shift,hold,clock_gating,79.7,76.2,-3.5,0,,pass
1250,osb_slice,func,setup,inside,161.0,72.0,-89.0,0,,pass
1250,osb_slice,func,setup,inputs,138.1,112.9,-25.2,0,,pass
1250,osb_slice,func,setup,outputs,74.3,28.4,-45.9,0,,pass
1250,osb_slice,func,setup,sram,87.7,28.7,-59.0,0,,pass
1250,osb_slice,func,setup,clock_gating,160.2,112.2,-48.0,0,,pass
1250,osb_slice,func,hold,inside,10.1,-2.0,-12.1,1,-2.0,accepted
1250,osb_slice,func,hold,inputs,10.7,-4.8,-15.5,42,-4.8,accepted
1250,osb_slice,func,hold,outputs,8.8,0.2,-8.6,0,,pass
1250,osb_slice,func,hold,sram,23.6,0.5,-23.1,0,,pass
1250,osb_slice,func,hold,clock_gating,108.3,83.2,-25.1,0,,pass
1250,osb_slice,shift,setup,inside,9361.0,9272.0,-89.0,0,,pass
1250,osb_slice,shift,setup,inputs,9338.1,9312.9,-25.2,0,,pass
1250,osb_slice,shift,setup,outputs,9274.3,9228.4,-45.9,0,,pass
1250,osb_slice,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1250,osb_slice,shift,setup,clock_gating,9360.2,9312.2,-48.0,0,,pass
1250,osb_slice,shift,hold,inside,10.1,-2.0,-12.1,1,-2.0,accepted
1250,osb_slice,shift,hold,inputs,10.7,-4.8,-15.5,42,-4.8,accepted
1250,osb_slice,shift,hold,outputs,8.8,0.2,-8.6,0,,pass
1250,osb_slice,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1250,osb_slice,shift,hold,clock_gating,108.3,83.2,-25.1,0,,pass
1250,osb_xbar,func,setup,inside,272.7,232.8,-39.9,0,,pass
1250,osb_xbar,func,setup,inputs,160.9,111.2,-49.7,0,,pass
1250,osb_xbar,func,setup,outputs,110.2,91.9,-18.3,0,,pass
1250,osb_xbar,func,setup,clock_gating,247.0,240.6,-6.4,0,,pass
1250,osb_xbar,func,hold,inside,10.2,6.0,-4.2,0,,pass
1250,osb_xbar,func,hold,inputs,10.3,3.2,-7.1,0,,pass
1250,osb_xbar,func,hold,outputs,19.2,13.9,-5.3,0,,pass
1250,osb_xbar,func,hold,clock_gating,112.0,109.3,-2.7,0,,pass
1250,osb_xbar,shift,setup,inside,9472.7,9432.8,-39.9,0,,pass
1250,osb_xbar,shift,setup,inputs,9360.9,9311.2,-49.7,0,,pass
1250,osb_xbar,shift,setup,outputs,9310.2,9291.9,-18.3,0,,pass
1250,osb_xbar,shift,setup,clock_gating,9447.0,9440.6,-6.4,0,,pass
1250,osb_xbar,shift,hold,inside,10.2,6.0,-4.2,0,,pass
1250,osb_xbar,shift,hold,inputs,10.3,3.2,-7.1,0,,pass
1250,osb_xbar,shift,hold,outputs,19.2,13.9,-5.3,0,,pass
1250,osb_xbar,shift,hold,clock_gating,112.0,109.3,-2.7,0,,pass
1250,osb_top,func,setup,inside_top,113.2,77.7,-35.5,0,,pass
1250,osb_top,func,setup,inputs,77.8,54.9,-22.9,0,,pass
1250,osb_top,func,setup,outputs,96.5,87.8,-8.7,0,,pass
1250,osb_top,func,setup,into_partitions,131.4,64.2,-67.2,0,,pass
1250,osb_top,func,setup,out_of_partitions,81.1,55.4,-25.7,0,,pass
1250,osb_top,func,setup,between_partitions,378.6,342.5,-36.1,0,,pass
1250,osb_top,func,setup,clock_gating,54.5,34.9,-19.6,0,,pass
1250,osb_top,func,hold,inside_top,10.3,6.2,-4.1,0,,pass
1250,osb_top,func,hold,inputs,20.4,7.0,-13.4,0,,pass
1250,osb_top,func,hold,outputs,45.1,45.1,0.0,0,,pass
1250,osb_top,func,hold,into_partitions,29.6,25.1,-4.5,0,,pass
1250,osb_top,func,hold,out_of_partitions,31.5,27.6,-3.9,0,,pass
1250,osb_top,func,hold,between_partitions,47.4,43.1,-4.3,0,,pass
1250,osb_top,func,hold,clock_gating,79.7,76.9,-2.8,0,,pass
1250,osb_top,shift,setup,inside_top,361.1,345.0,-16.1,0,,pass
1250,osb_top,shift,setup,inputs,791.5,791.5,0.0,0,,pass
1250,osb_top,shift,setup,outputs,8958.7,8958.2,-0.5,0,,pass
1250,osb_top,shift,setup,into_partitions,9331.4,9264.2,-67.2,0,,pass
1250,osb_top,shift,setup,out_of_partitions,9281.1,9255.4,-25.7,0,,pass
1250,osb_top,shift,setup,between_partitions,9578.6,9542.5,-36.1,0,,pass
1250,osb_top,shift,setup,clock_gating,9210.5,9190.9,-19.6,0,,pass
1250,osb_top,shift,hold,inside_top,10.3,6.2,-4.1,0,,pass
1250,osb_top,shift,hold,inputs,20.4,7.0,-13.4,0,,pass
1250,osb_top,shift,hold,outputs,45.1,45.1,0.0,0,,pass
1250,osb_top,shift,hold,into_partitions,29.6,25.1,-4.5,0,,pass
1250,osb_top,shift,hold,out_of_partitions,31.5,27.6,-3.9,0,,pass
1250,osb_top,shift,hold,between_partitions,47.4,43.1,-4.3,0,,pass
1250,osb_top,shift,hold,clock_gating,79.7,76.9,-2.8,0,,pass
1250,flat,func,setup,inside_top,113.2,77.7,-35.5,0,,pass
1250,flat,func,setup,inputs,75.6,49.4,-26.2,0,,pass
1250,flat,func,setup,outputs,83.3,68.4,-14.9,0,,pass
1250,flat,func,setup,into_partitions,129.0,41.6,-87.4,0,,pass
1250,flat,func,setup,out_of_partitions,76.9,16.0,-60.9,0,,pass
1250,flat,func,setup,between_partitions,379.5,292.8,-86.7,0,,pass
1250,flat,func,setup,inside_slices,161.0,72.0,-89.0,0,,pass
1250,flat,func,setup,inside_crossbar,272.7,232.8,-39.9,0,,pass
1250,flat,func,setup,sram,87.7,28.7,-59.0,0,,pass
1250,flat,func,setup,clock_gating,52.2,29.4,-22.8,0,,pass
1250,flat,func,hold,inside_top,10.3,6.2,-4.1,0,,pass
1250,flat,func,hold,inputs,13.9,-2.3,-16.2,3,-2.3,accepted
1250,flat,func,hold,outputs,45.1,35.8,-9.3,0,,pass
1250,flat,func,hold,into_partitions,29.6,13.9,-15.7,0,,pass
1250,flat,func,hold,out_of_partitions,54.7,28.3,-26.4,0,,pass
1250,flat,func,hold,between_partitions,47.6,34.5,-13.1,0,,pass
1250,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1250,flat,func,hold,clock_gating,79.7,76.2,-3.5,0,,pass
1250,flat,shift,setup,inside_top,361.1,345.0,-16.1,0,,pass
1250,flat,shift,setup,inputs,791.5,791.5,0.0,0,,pass
1250,flat,shift,setup,outputs,8958.7,8958.2,-0.5,0,,pass
1250,flat,shift,setup,into_partitions,9329.0,9241.6,-87.4,0,,pass
1250,flat,shift,setup,out_of_partitions,9276.9,9216.0,-60.9,0,,pass
1250,flat,shift,setup,between_partitions,9579.5,9492.8,-86.7,0,,pass
1250,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1250,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1250,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1250,flat,shift,setup,clock_gating,9208.2,9185.4,-22.8,0,,pass
1250,flat,shift,hold,inside_top,10.3,6.2,-4.1,0,,pass
1250,flat,shift,hold,inputs,13.9,-2.3,-16.2,3,-2.3,accepted
1250,flat,shift,hold,outputs,45.1,35.8,-9.3,0,,pass
1250,flat,shift,hold,into_partitions,29.6,13.9,-15.7,0,,pass
1250,flat,shift,hold,out_of_partitions,54.7,28.3,-26.4,0,,pass
1250,flat,shift,hold,between_partitions,47.6,34.5,-13.1,0,,pass
1250,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1250,flat,shift,hold,clock_gating,79.7,76.2,-3.5,0,,pass
