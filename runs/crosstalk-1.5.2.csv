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
1125,osb_top,func,setup,inside_top,160.3,147.2,-13.1,0,,pass
1125,osb_top,func,setup,inputs,119.8,85.1,-34.7,0,,pass
1125,osb_top,func,setup,outputs,120.3,98.2,-22.1,0,,pass
1125,osb_top,func,setup,into_partitions,194.3,159.1,-35.2,0,,pass
1125,osb_top,func,setup,out_of_partitions,175.6,156.8,-18.8,0,,pass
1125,osb_top,func,setup,between_partitions,463.4,418.9,-44.5,0,,pass
1125,osb_top,func,setup,clock_gating,104.2,83.7,-20.5,0,,pass
1125,osb_top,func,hold,inside_top,10.2,7.7,-2.5,0,,pass
1125,osb_top,func,hold,inputs,19.3,0.6,-18.7,0,,pass
1125,osb_top,func,hold,outputs,43.8,43.8,0.0,0,,pass
1125,osb_top,func,hold,into_partitions,22.5,15.6,-6.9,0,,pass
1125,osb_top,func,hold,out_of_partitions,37.0,30.4,-6.6,0,,pass
1125,osb_top,func,hold,between_partitions,46.5,40.9,-5.6,0,,pass
1125,osb_top,func,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1125,osb_top,shift,setup,inside_top,352.1,334.9,-17.2,0,,pass
1125,osb_top,shift,setup,inputs,882.8,882.8,0.0,0,,pass
1125,osb_top,shift,setup,outputs,9027.8,9025.9,-1.9,0,,pass
1125,osb_top,shift,setup,into_partitions,9305.3,9270.1,-35.2,0,,pass
1125,osb_top,shift,setup,out_of_partitions,9286.6,9267.8,-18.8,0,,pass
1125,osb_top,shift,setup,between_partitions,9574.4,9529.9,-44.5,0,,pass
1125,osb_top,shift,setup,clock_gating,9215.2,9194.7,-20.5,0,,pass
1125,osb_top,shift,hold,inside_top,10.2,7.7,-2.5,0,,pass
1125,osb_top,shift,hold,inputs,19.3,0.6,-18.7,0,,pass
1125,osb_top,shift,hold,outputs,43.8,43.8,0.0,0,,pass
1125,osb_top,shift,hold,into_partitions,22.5,15.6,-6.9,0,,pass
1125,osb_top,shift,hold,out_of_partitions,37.0,30.4,-6.6,0,,pass
1125,osb_top,shift,hold,between_partitions,46.5,40.9,-5.6,0,,pass
1125,osb_top,shift,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1125,flat,func,setup,inside_top,160.3,147.2,-13.1,0,,pass
1125,flat,func,setup,inputs,117.6,82.6,-35.0,0,,pass
1125,flat,func,setup,outputs,105.3,73.2,-32.1,0,,pass
1125,flat,func,setup,into_partitions,192.1,139.5,-52.6,0,,pass
1125,flat,func,setup,out_of_partitions,166.8,116.3,-50.5,0,,pass
1125,flat,func,setup,between_partitions,464.3,368.8,-95.5,0,,pass
1125,flat,func,setup,inside_slices,250.0,161.0,-89.0,0,,pass
1125,flat,func,setup,inside_crossbar,361.7,321.8,-39.9,0,,pass
1125,flat,func,setup,sram,176.7,117.7,-59.0,0,,pass
1125,flat,func,setup,clock_gating,102.0,81.2,-20.8,0,,pass
1125,flat,func,hold,inside_top,10.2,7.7,-2.5,0,,pass
1125,flat,func,hold,inputs,16.9,-1.4,-18.3,3,-1.4,accepted
1125,flat,func,hold,outputs,43.8,43.8,0.0,0,,pass
1125,flat,func,hold,into_partitions,22.6,4.4,-18.2,0,,pass
1125,flat,func,hold,out_of_partitions,40.6,52.9,12.3,0,,pass
1125,flat,func,hold,between_partitions,46.7,32.3,-14.4,0,,pass
1125,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1125,flat,func,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1125,flat,shift,setup,inside_top,352.1,334.9,-17.2,0,,pass
1125,flat,shift,setup,inputs,882.8,882.8,0.0,0,,pass
1125,flat,shift,setup,outputs,9027.8,9025.9,-1.9,0,,pass
1125,flat,shift,setup,into_partitions,9303.1,9250.5,-52.6,0,,pass
1125,flat,shift,setup,out_of_partitions,9277.8,9227.3,-50.5,0,,pass
1125,flat,shift,setup,between_partitions,9575.3,9479.8,-95.5,0,,pass
1125,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1125,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1125,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1125,flat,shift,setup,clock_gating,9213.0,9192.2,-20.8,0,,pass
1125,flat,shift,hold,inside_top,10.2,7.7,-2.5,0,,pass
1125,flat,shift,hold,inputs,16.9,-1.4,-18.3,3,-1.4,accepted
1125,flat,shift,hold,outputs,43.8,43.8,0.0,0,,pass
1125,flat,shift,hold,into_partitions,22.6,4.4,-18.2,0,,pass
1125,flat,shift,hold,out_of_partitions,40.6,52.9,12.3,0,,pass
1125,flat,shift,hold,between_partitions,46.7,32.3,-14.4,0,,pass
1125,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1125,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1125,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1125,flat,shift,hold,clock_gating,79.0,77.0,-2.0,0,,pass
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
1250,osb_top,func,setup,inside_top,71.3,58.2,-13.1,0,,pass
1250,osb_top,func,setup,inputs,70.8,36.1,-34.7,0,,pass
1250,osb_top,func,setup,outputs,75.3,53.2,-22.1,0,,pass
1250,osb_top,func,setup,into_partitions,105.3,70.1,-35.2,0,,pass
1250,osb_top,func,setup,out_of_partitions,86.6,67.8,-18.8,0,,pass
1250,osb_top,func,setup,between_partitions,374.4,329.9,-44.5,0,,pass
1250,osb_top,func,setup,clock_gating,59.2,38.7,-20.5,0,,pass
1250,osb_top,func,hold,inside_top,10.2,7.7,-2.5,0,,pass
1250,osb_top,func,hold,inputs,19.3,0.6,-18.7,0,,pass
1250,osb_top,func,hold,outputs,43.8,43.8,0.0,0,,pass
1250,osb_top,func,hold,into_partitions,22.5,15.6,-6.9,0,,pass
1250,osb_top,func,hold,out_of_partitions,37.0,30.4,-6.6,0,,pass
1250,osb_top,func,hold,between_partitions,46.5,40.9,-5.6,0,,pass
1250,osb_top,func,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1250,osb_top,shift,setup,inside_top,263.1,245.9,-17.2,0,,pass
1250,osb_top,shift,setup,inputs,793.8,793.8,0.0,0,,pass
1250,osb_top,shift,setup,outputs,9027.8,9025.9,-1.9,0,,pass
1250,osb_top,shift,setup,into_partitions,9305.3,9270.1,-35.2,0,,pass
1250,osb_top,shift,setup,out_of_partitions,9286.6,9267.8,-18.8,0,,pass
1250,osb_top,shift,setup,between_partitions,9574.4,9529.9,-44.5,0,,pass
1250,osb_top,shift,setup,clock_gating,9215.2,9194.7,-20.5,0,,pass
1250,osb_top,shift,hold,inside_top,10.2,7.7,-2.5,0,,pass
1250,osb_top,shift,hold,inputs,19.3,0.6,-18.7,0,,pass
1250,osb_top,shift,hold,outputs,43.8,43.8,0.0,0,,pass
1250,osb_top,shift,hold,into_partitions,22.5,15.6,-6.9,0,,pass
1250,osb_top,shift,hold,out_of_partitions,37.0,30.4,-6.6,0,,pass
1250,osb_top,shift,hold,between_partitions,46.5,40.9,-5.6,0,,pass
1250,osb_top,shift,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1250,flat,func,setup,inside_top,71.3,58.2,-13.1,0,,pass
1250,flat,func,setup,inputs,68.6,33.6,-35.0,0,,pass
1250,flat,func,setup,outputs,60.3,28.2,-32.1,0,,pass
1250,flat,func,setup,into_partitions,103.1,50.5,-52.6,0,,pass
1250,flat,func,setup,out_of_partitions,77.8,27.3,-50.5,0,,pass
1250,flat,func,setup,between_partitions,375.3,279.8,-95.5,0,,pass
1250,flat,func,setup,inside_slices,161.0,72.0,-89.0,0,,pass
1250,flat,func,setup,inside_crossbar,272.7,232.8,-39.9,0,,pass
1250,flat,func,setup,sram,87.7,28.7,-59.0,0,,pass
1250,flat,func,setup,clock_gating,57.0,36.2,-20.8,0,,pass
1250,flat,func,hold,inside_top,10.2,7.7,-2.5,0,,pass
1250,flat,func,hold,inputs,16.9,-1.4,-18.3,3,-1.4,accepted
1250,flat,func,hold,outputs,43.8,43.8,0.0,0,,pass
1250,flat,func,hold,into_partitions,22.6,4.4,-18.2,0,,pass
1250,flat,func,hold,out_of_partitions,40.6,52.9,12.3,0,,pass
1250,flat,func,hold,between_partitions,46.7,32.3,-14.4,0,,pass
1250,flat,func,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,func,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,func,hold,sram,23.6,0.5,-23.1,0,,pass
1250,flat,func,hold,clock_gating,79.0,77.0,-2.0,0,,pass
1250,flat,shift,setup,inside_top,263.1,245.9,-17.2,0,,pass
1250,flat,shift,setup,inputs,793.8,793.8,0.0,0,,pass
1250,flat,shift,setup,outputs,9027.8,9025.9,-1.9,0,,pass
1250,flat,shift,setup,into_partitions,9303.1,9250.5,-52.6,0,,pass
1250,flat,shift,setup,out_of_partitions,9277.8,9227.3,-50.5,0,,pass
1250,flat,shift,setup,between_partitions,9575.3,9479.8,-95.5,0,,pass
1250,flat,shift,setup,inside_slices,9361.0,9272.0,-89.0,0,,pass
1250,flat,shift,setup,inside_crossbar,9472.7,9432.8,-39.9,0,,pass
1250,flat,shift,setup,sram,9287.7,9228.7,-59.0,0,,pass
1250,flat,shift,setup,clock_gating,9213.0,9192.2,-20.8,0,,pass
1250,flat,shift,hold,inside_top,10.2,7.7,-2.5,0,,pass
1250,flat,shift,hold,inputs,16.9,-1.4,-18.3,3,-1.4,accepted
1250,flat,shift,hold,outputs,43.8,43.8,0.0,0,,pass
1250,flat,shift,hold,into_partitions,22.6,4.4,-18.2,0,,pass
1250,flat,shift,hold,out_of_partitions,40.6,52.9,12.3,0,,pass
1250,flat,shift,hold,between_partitions,46.7,32.3,-14.4,0,,pass
1250,flat,shift,hold,inside_slices,10.1,-2.0,-12.1,4,-2.0,accepted
1250,flat,shift,hold,inside_crossbar,10.2,6.0,-4.2,0,,pass
1250,flat,shift,hold,sram,23.6,6.2,-17.4,0,,pass
1250,flat,shift,hold,clock_gating,79.0,77.0,-2.0,0,,pass
