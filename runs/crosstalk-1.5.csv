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
1125,osb_top,func,setup,inside_top,188.3,176.1,-12.2,0,,pass
1125,osb_top,func,setup,inputs,118.2,94.0,-24.2,0,,pass
1125,osb_top,func,setup,outputs,184.2,176.0,-8.2,0,,pass
1125,osb_top,func,setup,into_partitions,232.7,202.9,-29.8,0,,pass
1125,osb_top,func,setup,out_of_partitions,186.6,177.2,-9.4,0,,pass
1125,osb_top,func,setup,between_partitions,458.7,407.5,-51.2,0,,pass
1125,osb_top,func,setup,clock_gating,150.0,134.6,-15.4,0,,pass
1125,osb_top,func,hold,inside_top,10.2,5.4,-4.8,0,,pass
1125,osb_top,func,hold,inputs,19.7,-1.4,-21.1,1,-1.4,accepted
1125,osb_top,func,hold,outputs,31.9,25.7,-6.2,0,,pass
1125,osb_top,func,hold,into_partitions,24.1,18.2,-5.9,0,,pass
1125,osb_top,func,hold,out_of_partitions,31.6,27.2,-4.4,0,,pass
1125,osb_top,func,hold,between_partitions,47.9,43.8,-4.1,0,,pass
1125,osb_top,func,hold,clock_gating,67.9,60.1,-7.8,0,,pass
1125,osb_top,shift,setup,inside_top,540.6,523.2,-17.4,0,,pass
1125,osb_top,shift,setup,inputs,883.0,883.0,0.0,0,,pass
1125,osb_top,shift,setup,outputs,9017.6,9016.2,-1.4,0,,pass
1125,osb_top,shift,setup,into_partitions,9343.7,9313.9,-29.8,0,,pass
1125,osb_top,shift,setup,out_of_partitions,9297.6,9288.2,-9.4,0,,pass
1125,osb_top,shift,setup,between_partitions,9569.7,9518.5,-51.2,0,,pass
1125,osb_top,shift,setup,clock_gating,9261.0,9245.6,-15.4,0,,pass
1125,osb_top,shift,hold,inside_top,10.2,5.4,-4.8,0,,pass
1125,osb_top,shift,hold,inputs,19.7,-1.4,-21.1,1,-1.4,accepted
1125,osb_top,shift,hold,outputs,31.9,25.7,-6.2,0,,pass
1125,osb_top,shift,hold,into_partitions,24.1,18.2,-5.9,0,,pass
1125,osb_top,shift,hold,out_of_partitions,31.6,27.2,-4.4,0,,pass
1125,osb_top,shift,hold,between_partitions,47.9,43.8,-4.1,0,,pass
1125,osb_top,shift,hold,clock_gating,67.9,60.1,-7.8,0,,pass
1125,flat,func,setup,inside_top,188.3,176.1,-12.2,0,,pass
1125,flat,func,setup,inputs,115.1,90.1,-25.0,0,,pass
1125,flat,func,setup,outputs,170.4,155.9,-14.5,0,,pass
1125,flat,func,setup,into_partitions,229.5,182.9,-46.6,0,,pass
1125,flat,func,setup,out_of_partitions,190.1,156.8,-33.3,0,,pass
1125,flat,func,setup,between_partitions,459.7,343.9,-115.8,0,,pass
1125,flat,func,setup,inside_slices,250.0,161.0,-89.0,0,,pass
1125,flat,func,setup,inside_crossbar,361.7,321.8,-39.9,0,,pass
1125,flat,func,setup,sram,176.7,117.7,-59.0,0,,pass
1125,flat,func,setup,clock_gating,146.8,130.6,-16.2,0,,pass
1125,flat,func,hold,inside_top,10.2,5.4,-4.8,0,,pass
1125,flat,func,hold,inputs,14.0,-11.0,-25.0,8,-11.0,accepted
1125,flat,func,hold,outputs,32.2,21.1,-11.1,0,,pass
1125,flat,func,hold,into_partitions,24.1,7.0,-17.1,0,,pass
1125,flat,func,hold,out_of_partitions,36.4,26.3,-10.1,0,,pass
1125,flat,func,hold,between_partitions,48.2,35.3,-12.9,0,,pass
1125,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1125,flat,func,hold,clock_gating,61.6,50.6,-11.0,0,,pass
1125,flat,shift,setup,inside_top,540.6,523.2,-17.4,0,,pass
1125,flat,shift,setup,inputs,883.0,883.0,0.0,0,,pass
1125,flat,shift,setup,outputs,9017.6,9016.2,-1.4,0,,pass
1125,flat,shift,setup,into_partitions,9340.5,9293.9,-46.6,0,,pass
1125,flat,shift,setup,out_of_partitions,9301.1,9267.8,-33.3,0,,pass
1125,flat,shift,setup,between_partitions,9570.7,9454.9,-115.8,0,,pass
1125,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1125,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1125,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1125,flat,shift,setup,clock_gating,9257.8,9241.6,-16.2,0,,pass
1125,flat,shift,hold,inside_top,10.2,5.4,-4.8,0,,pass
1125,flat,shift,hold,inputs,14.0,-11.0,-25.0,8,-11.0,accepted
1125,flat,shift,hold,outputs,32.2,21.1,-11.1,0,,pass
1125,flat,shift,hold,into_partitions,24.1,7.0,-17.1,0,,pass
1125,flat,shift,hold,out_of_partitions,36.4,26.3,-10.1,0,,pass
1125,flat,shift,hold,between_partitions,48.2,35.3,-12.9,0,,pass
1125,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1125,flat,shift,hold,clock_gating,61.6,50.6,-11.0,0,,pass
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
1250,osb_top,func,setup,inside_top,99.3,87.1,-12.2,0,,pass
1250,osb_top,func,setup,inputs,69.2,45.0,-24.2,0,,pass
1250,osb_top,func,setup,outputs,139.2,131.0,-8.2,0,,pass
1250,osb_top,func,setup,into_partitions,143.7,113.9,-29.8,0,,pass
1250,osb_top,func,setup,out_of_partitions,122.2,101.5,-20.7,0,,pass
1250,osb_top,func,setup,between_partitions,369.7,318.5,-51.2,0,,pass
1250,osb_top,func,setup,clock_gating,105.0,89.6,-15.4,0,,pass
1250,osb_top,func,hold,inside_top,10.2,5.4,-4.8,0,,pass
1250,osb_top,func,hold,inputs,19.7,-1.4,-21.1,1,-1.4,accepted
1250,osb_top,func,hold,outputs,31.9,25.7,-6.2,0,,pass
1250,osb_top,func,hold,into_partitions,24.1,18.2,-5.9,0,,pass
1250,osb_top,func,hold,out_of_partitions,31.6,27.2,-4.4,0,,pass
1250,osb_top,func,hold,between_partitions,47.9,43.8,-4.1,0,,pass
1250,osb_top,func,hold,clock_gating,67.9,60.1,-7.8,0,,pass
1250,osb_top,shift,setup,inside_top,451.6,434.2,-17.4,0,,pass
1250,osb_top,shift,setup,inputs,794.0,794.0,0.0,0,,pass
1250,osb_top,shift,setup,outputs,9017.6,9016.2,-1.4,0,,pass
1250,osb_top,shift,setup,into_partitions,9343.7,9313.9,-29.8,0,,pass
1250,osb_top,shift,setup,out_of_partitions,9297.6,9288.2,-9.4,0,,pass
1250,osb_top,shift,setup,between_partitions,9569.7,9518.5,-51.2,0,,pass
1250,osb_top,shift,setup,clock_gating,9261.0,9245.6,-15.4,0,,pass
1250,osb_top,shift,hold,inside_top,10.2,5.4,-4.8,0,,pass
1250,osb_top,shift,hold,inputs,19.7,-1.4,-21.1,1,-1.4,accepted
1250,osb_top,shift,hold,outputs,31.9,25.7,-6.2,0,,pass
1250,osb_top,shift,hold,into_partitions,24.1,18.2,-5.9,0,,pass
1250,osb_top,shift,hold,out_of_partitions,31.6,27.2,-4.4,0,,pass
1250,osb_top,shift,hold,between_partitions,47.9,43.8,-4.1,0,,pass
1250,osb_top,shift,hold,clock_gating,67.9,60.1,-7.8,0,,pass
1250,flat,func,setup,inside_top,99.3,87.1,-12.2,0,,pass
1250,flat,func,setup,inputs,66.1,41.1,-25.0,0,,pass
1250,flat,func,setup,outputs,125.4,110.9,-14.5,0,,pass
1250,flat,func,setup,into_partitions,140.5,93.9,-46.6,0,,pass
1250,flat,func,setup,out_of_partitions,119.0,67.8,-51.2,0,,pass
1250,flat,func,setup,between_partitions,370.7,254.9,-115.8,0,,pass
1250,flat,func,setup,inside_slices,161.0,72.0,-89.0,0,,pass
1250,flat,func,setup,inside_crossbar,272.7,232.8,-39.9,0,,pass
1250,flat,func,setup,sram,87.7,28.7,-59.0,0,,pass
1250,flat,func,setup,clock_gating,101.8,85.6,-16.2,0,,pass
1250,flat,func,hold,inside_top,10.2,5.4,-4.8,0,,pass
1250,flat,func,hold,inputs,14.0,-11.0,-25.0,8,-11.0,accepted
1250,flat,func,hold,outputs,32.2,21.1,-11.1,0,,pass
1250,flat,func,hold,into_partitions,24.1,7.0,-17.1,0,,pass
1250,flat,func,hold,out_of_partitions,36.4,26.3,-10.1,0,,pass
1250,flat,func,hold,between_partitions,48.2,35.3,-12.9,0,,pass
1250,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1250,flat,func,hold,clock_gating,61.6,50.6,-11.0,0,,pass
1250,flat,shift,setup,inside_top,451.6,434.2,-17.4,0,,pass
1250,flat,shift,setup,inputs,794.0,794.0,0.0,0,,pass
1250,flat,shift,setup,outputs,9017.6,9016.2,-1.4,0,,pass
1250,flat,shift,setup,into_partitions,9340.5,9293.9,-46.6,0,,pass
1250,flat,shift,setup,out_of_partitions,9301.1,9267.8,-33.3,0,,pass
1250,flat,shift,setup,between_partitions,9570.7,9454.9,-115.8,0,,pass
1250,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1250,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1250,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1250,flat,shift,setup,clock_gating,9257.8,9241.6,-16.2,0,,pass
1250,flat,shift,hold,inside_top,10.2,5.4,-4.8,0,,pass
1250,flat,shift,hold,inputs,14.0,-11.0,-25.0,8,-11.0,accepted
1250,flat,shift,hold,outputs,32.2,21.1,-11.1,0,,pass
1250,flat,shift,hold,into_partitions,24.1,7.0,-17.1,0,,pass
1250,flat,shift,hold,out_of_partitions,36.4,26.3,-10.1,0,,pass
1250,flat,shift,hold,between_partitions,48.2,35.3,-12.9,0,,pass
1250,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1250,flat,shift,hold,clock_gating,61.6,50.6,-11.0,0,,pass
