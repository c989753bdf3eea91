port,2.0 setup_func_SS,2.0 hold_func_FF,2.0 hold_cells_SS,2.0 hold_cells_FF,2.0 land_clock_SS,2.0 reference_SS,3.0 first setup_func_SS,3.0 first hold_func_FF,3.0 first hold_cells_SS,3.0 first hold_cells_FF,3.0 first land_clock_SS,3.0 first reference_SS,3.0 setup_func_SS,3.0 hold_func_FF,3.0 hold_cells_SS,3.0 hold_cells_FF,3.0 land_clock_SS,3.0 reference_SS
rin_data[0],-12.1,29.2,151.2,65.9,358.6,426.4,-2.5,32.7,117.1,50.6,347.1,418.9,28.1,18.5,106.7,46.6,326.2,400.6
rin_data[1],-27.3,35.8,167.1,72.8,358.6,426.4,0.7,31.1,135.4,59.3,347.2,418.9,18.2,23.5,98.1,43.0,326.2,400.6
rin_data[2],-12.2,28.9,151.3,66.0,358.9,426.4,0.6,31.5,136.4,59.8,347.0,418.9,19.2,23.1,97.5,42.7,326.2,400.6
rin_data[3],-26.8,35.6,166.7,72.6,358.6,426.4,-1.8,32.7,118.8,51.7,347.1,418.9,18.2,23.6,98.4,43.1,326.2,400.6
rin_data[4],-26.4,35.4,165.3,72.0,358.5,426.4,1.4,31.0,135.4,59.4,347.0,418.9,33.7,17.3,81.8,35.6,326.0,400.6
rin_data[5],-9.5,28.5,148.4,64.6,358.1,426.4,-1.9,32.3,117.5,50.8,347.2,418.9,18.9,23.3,97.3,42.6,326.2,400.6
rin_data[6],-11.0,28.5,150.3,65.5,358.8,426.4,1.4,31.0,115.6,50.5,347.1,418.9,18.4,23.5,98.0,42.9,326.1,400.6
rin_data[7],-28.8,36.4,168.0,73.1,358.7,426.4,2.4,30.7,134.4,58.9,346.8,418.9,19.6,23.0,97.0,42.4,326.1,400.6
rin_data[8],-28.3,36.0,167.2,72.8,358.8,426.4,-1.6,32.3,117.5,50.8,347.0,418.9,19.2,23.3,97.3,42.6,326.0,400.6
rin_data[9],-10.1,29.1,148.8,64.8,357.9,426.4,1.5,31.0,116.3,50.8,347.1,418.9,19.2,23.4,97.2,42.6,326.0,400.6
rin_data[10],-10.9,29.3,149.6,65.2,358.0,426.4,-2.6,33.2,119.0,51.8,346.6,418.9,18.6,23.5,97.8,42.8,326.1,400.6
rin_data[11],-23.1,33.9,162.0,70.3,358.4,426.4,-0.2,31.8,116.6,50.9,346.7,418.9,19.1,23.6,97.0,42.5,325.8,400.6
rin_data[12],-25.3,35.1,164.6,71.6,358.4,426.4,-1.6,32.2,117.5,50.8,347.1,418.9,18.6,24.1,97.3,42.6,325.6,400.6
rin_data[13],-26.4,36.2,165.4,72.0,357.9,426.4,0.9,31.3,115.8,50.6,346.7,418.9,35.5,17.2,80.6,35.6,325.4,400.6
rin_data[14],7.1,21.0,132.1,57.7,358.8,426.4,-1.7,32.8,118.8,51.7,346.6,418.9,19.0,24.1,96.5,42.2,325.5,400.6
rin_data[15],4.4,22.1,135.3,59.1,359.0,426.4,0.2,31.6,116.7,51.0,347.0,418.9,35.3,17.1,80.9,35.7,325.6,400.6
rin_data[16],-27.8,36.8,167.4,72.9,358.0,426.4,0.2,31.8,118.1,51.8,347.1,418.9,19.2,23.8,97.1,42.5,325.7,400.6
rin_data[17],3.0,23.4,135.5,59.3,358.5,426.4,-1.7,32.9,119.0,51.8,346.5,418.9,19.4,23.6,96.7,42.3,325.7,400.6
rin_data[18],-27.4,36.5,166.7,72.6,358.0,426.4,-1.0,32.0,117.1,50.6,346.7,418.9,19.1,23.6,97.2,42.6,325.8,400.6
rin_data[19],-28.4,36.9,167.6,73.0,358.1,426.4,-0.1,31.8,117.3,51.2,346.6,418.9,18.6,23.8,97.5,42.7,325.9,400.6
rin_data[20],-9.0,27.4,149.8,65.2,359.1,426.4,-0.7,32.3,118.5,52.0,346.6,418.9,18.1,23.9,97.4,42.6,325.9,400.6
rin_data[21],-8.1,27.0,147.6,64.2,359.0,426.4,5.0,29.6,129.0,56.3,346.6,418.9,18.8,23.6,97.4,42.6,325.9,400.6
rin_data[22],5.3,22.4,134.3,58.8,358.5,426.4,1.7,31.1,115.7,50.5,346.6,418.9,18.4,23.7,97.2,42.6,325.9,400.6
rin_data[23],6.8,21.7,133.2,58.3,358.5,426.4,1.4,31.1,115.8,50.6,346.6,418.9,19.0,23.5,97.1,42.5,325.9,400.6
rin_data[24],4.9,22.4,133.9,58.5,358.5,426.4,-3.5,34.1,119.3,51.9,346.4,418.9,18.3,24.0,97.7,42.8,325.7,400.6
rin_data[25],-25.6,35.6,165.3,71.9,358.1,426.4,-0.9,32.4,118.2,51.9,346.7,418.9,17.8,24.2,98.1,43.0,325.7,400.6
rin_data[26],-9.0,27.6,149.5,65.1,358.9,426.4,-1.2,32.4,118.3,51.9,346.7,418.9,19.2,23.6,96.5,42.2,325.7,400.6
rin_data[27],-24.9,34.3,165.4,72.0,359.1,426.4,1.9,30.8,116.0,50.7,346.7,418.9,18.9,23.8,96.6,42.3,325.6,400.6
rin_data[28],-25.3,34.6,165.9,72.3,359.1,426.4,0.6,31.8,116.7,50.9,346.6,418.9,18.7,24.0,96.9,42.4,325.6,400.6
rin_data[29],5.8,22.3,133.7,58.5,358.5,426.4,0.6,31.7,116.7,50.9,346.6,418.9,18.9,23.9,96.8,42.4,325.6,400.6
rin_data[30],-27.4,35.7,168.0,73.2,358.9,426.4,-2.0,32.8,118.9,51.7,346.9,418.9,18.7,24.1,96.7,42.3,325.5,400.6
rin_data[31],-9.5,28.6,149.1,64.9,358.3,426.4,0.4,31.9,117.1,51.1,346.6,418.9,35.1,17.2,80.8,35.6,325.5,400.6
rin_data[32],-24.2,34.1,163.6,71.1,358.9,426.4,-1.9,32.9,118.2,51.7,346.6,418.9,19.0,24.0,96.6,42.3,325.4,400.6
rin_data[33],5.1,22.5,135.7,59.5,358.9,426.4,0.2,31.7,116.6,50.9,346.8,418.9,35.2,17.3,80.5,35.5,325.3,400.6
rin_data[34],-10.3,28.7,149.4,65.0,358.5,426.4,1.2,31.7,115.8,50.6,346.6,418.9,35.1,17.5,80.2,35.4,325.3,400.6
rin_data[35],-10.5,28.8,149.9,65.3,358.5,426.4,-1.2,33.0,118.4,51.9,346.4,418.9,18.8,24.4,96.6,42.3,325.2,400.6
rin_data[36],-23.5,33.7,163.3,71.0,359.0,426.4,-1.1,32.6,118.8,52.1,346.8,418.9,33.3,18.5,81.8,36.1,325.1,400.6
rin_data[37],-24.7,34.3,165.8,72.2,359.1,426.4,0.4,31.6,117.8,51.5,346.9,418.9,33.7,18.2,82.0,36.2,325.2,400.6
rin_data[38],-24.4,34.1,165.6,72.1,359.1,426.4,-0.6,32.2,118.1,51.8,346.9,418.9,35.4,17.4,80.5,35.5,325.2,400.6
rin_data[39],-23.8,34.4,163.9,71.2,358.8,426.4,0.8,31.4,116.8,51.0,346.9,418.9,34.9,17.6,80.6,35.5,325.2,400.6
rin_data[40],-24.0,33.9,165.1,71.8,359.1,426.4,1.2,31.7,116.3,50.8,346.5,418.9,35.1,17.4,80.7,35.6,325.3,400.6
rin_data[41],-25.2,35.2,165.6,72.0,358.7,426.4,0.9,31.9,116.5,50.9,346.4,418.9,35.1,17.3,80.8,35.7,325.4,400.6
rin_data[42],-24.6,34.9,165.1,71.8,358.8,426.4,1.3,31.7,116.5,50.9,346.5,418.9,18.7,24.0,97.2,42.6,325.5,400.6
rin_data[43],-27.1,35.9,165.8,72.2,358.9,426.4,13.2,27.7,101.3,44.8,346.9,418.9,35.0,17.1,80.6,35.6,325.6,400.6
rin_data[44],-23.7,34.5,163.9,71.3,358.7,426.4,1.2,31.9,116.5,50.9,346.4,418.9,18.6,24.0,97.2,42.6,325.6,400.6
rin_data[45],-24.8,35.1,165.4,72.0,358.7,426.4,-1.6,33.3,118.8,52.1,346.4,418.9,19.4,23.5,96.5,42.2,325.7,400.6
rin_data[46],-27.3,36.4,167.8,73.1,358.6,426.4,2.1,31.3,115.6,50.5,346.5,418.9,18.9,23.7,96.6,42.3,325.7,400.6
rin_data[47],-23.6,34.5,163.3,71.0,358.6,426.4,1.2,31.6,116.5,50.8,346.6,418.9,19.1,23.7,96.8,42.4,325.7,400.6
rin_data[48],-24.4,35.0,164.0,71.4,358.5,426.4,0.8,31.6,117.5,51.3,347.1,418.9,19.1,23.6,96.6,42.3,325.7,400.6
rin_data[49],-25.7,35.8,165.9,72.2,358.4,426.4,-0.3,32.5,118.7,52.1,346.6,418.9,19.8,23.5,97.0,42.5,326.1,400.6
rin_data[50],-27.3,36.7,166.2,72.3,358.2,426.4,-1.0,32.8,119.0,52.2,346.6,418.9,20.0,23.5,96.6,42.3,326.1,400.6
rin_data[51],-25.5,35.9,164.8,71.7,358.2,426.4,-0.2,32.3,118.7,52.1,347.1,418.9,19.4,23.8,97.3,42.6,326.1,400.6
rin_data[52],-29.1,37.6,168.8,73.6,358.2,426.4,0.4,32.1,118.1,51.8,346.6,418.9,19.9,23.4,96.6,42.3,326.1,400.6
rin_data[53],-25.4,35.8,165.7,72.1,358.3,426.4,0.3,32.1,118.2,51.9,347.1,418.9,19.7,23.7,96.9,42.4,326.0,400.6
rin_data[54],-25.4,35.6,165.6,72.1,358.4,426.4,0.4,32.4,117.3,51.2,346.7,418.9,20.0,23.6,96.8,42.4,326.0,400.6
rin_data[55],-25.1,35.4,165.1,71.8,358.5,426.4,1.0,32.0,116.4,50.8,346.7,418.9,19.9,23.7,96.7,42.3,325.9,400.6
rin_data[56],-24.0,34.9,163.6,71.1,358.5,426.4,0.4,32.2,118.2,51.9,347.0,418.9,35.4,17.3,81.3,35.9,325.9,400.6
rin_data[57],-24.8,35.3,165.3,71.9,358.5,426.4,1.0,31.8,118.3,51.9,347.1,418.9,19.7,24.0,96.6,42.3,325.7,400.6
rin_data[58],-24.3,33.8,164.8,71.7,359.6,426.4,-1.7,33.3,119.7,52.5,346.8,418.9,19.2,24.3,96.6,42.3,325.6,400.6
rin_data[59],-26.7,36.2,166.7,72.6,358.5,426.4,-0.2,32.5,119.2,52.3,346.9,418.9,34.2,18.2,81.7,36.1,325.6,400.6
rin_data[60],-22.7,33.1,164.0,71.2,359.5,426.4,-2.5,33.8,118.9,51.7,346.9,418.9,19.2,24.5,97.3,42.6,325.6,400.6
rin_data[61],-26.0,35.8,165.8,72.2,358.5,426.4,0.5,32.0,117.3,51.2,346.9,418.9,33.7,18.5,83.0,36.7,325.6,400.6
rin_data[62],-21.3,32.5,162.1,70.4,359.4,426.4,2.2,31.3,116.7,51.0,346.8,418.9,18.9,24.3,97.5,42.7,325.8,400.6
rin_data[63],-25.2,34.3,166.9,72.7,359.6,426.4,-0.2,32.6,118.9,52.2,346.9,418.9,34.9,18.1,81.6,36.0,325.5,400.6
rin_data[64],-22.7,33.0,163.5,71.0,359.5,426.4,0.7,32.2,117.1,51.2,346.9,418.9,19.6,23.8,97.1,42.5,326.0,400.6
rin_data[65],-30.0,37.7,169.9,74.0,358.5,426.4,1.6,31.8,116.6,50.9,346.9,418.9,19.9,23.7,96.8,42.4,325.9,400.6
rin_data[66],-23.8,33.7,165.6,72.1,359.5,426.4,0.9,32.1,118.5,52.0,346.9,418.9,18.7,24.2,98.0,42.9,326.1,400.6
rin_data[67],-23.3,33.6,164.8,71.8,359.4,426.4,-2.3,33.7,119.0,51.8,346.9,418.9,19.0,23.9,97.7,42.8,326.2,400.6
rin_data[68],-22.6,33.4,164.1,71.3,359.3,426.4,-2.9,33.6,118.6,51.3,346.9,418.9,20.7,23.0,96.7,42.3,326.2,400.6
rin_data[69],-21.3,32.8,162.2,70.4,359.2,426.4,-1.7,33.5,118.8,51.7,346.9,418.9,19.6,23.4,97.8,42.8,326.3,400.6
rin_data[70],-27.4,36.9,167.9,73.1,358.2,426.4,1.1,32.0,116.4,50.8,346.9,418.9,20.2,23.0,97.2,42.5,326.4,400.6
rin_data[71],-23.2,33.7,164.1,71.4,359.2,426.4,1.8,31.0,117.6,51.6,347.2,418.9,19.7,23.2,97.5,42.7,326.4,400.6
rin_data[72],-23.6,34.1,165.1,71.9,359.1,426.4,2.2,31.6,115.8,50.6,346.9,418.9,35.2,17.2,81.5,35.4,326.1,400.6
rin_data[73],-28.9,37.6,168.7,73.5,358.2,426.4,1.2,31.8,116.5,50.9,347.0,418.9,32.8,18.2,82.6,35.9,326.1,400.6
rin_data[74],-25.1,35.3,165.3,72.0,358.7,426.4,1.5,31.7,115.8,50.5,347.0,418.9,20.0,23.0,97.0,42.5,326.4,400.6
rin_data[75],-25.5,35.7,165.8,72.2,358.5,426.4,1.7,31.5,115.8,50.5,346.9,418.9,19.8,23.2,97.3,42.6,326.4,400.6
rin_data[76],-24.2,34.4,165.5,72.1,359.1,426.4,1.6,31.7,116.6,50.9,347.0,418.9,19.8,23.2,96.8,42.4,326.4,400.6
rin_data[77],-24.9,34.9,165.6,72.1,359.0,426.4,1.8,30.8,116.6,50.9,347.2,418.9,20.4,23.0,96.5,42.2,326.3,400.6
rin_data[78],-24.8,34.6,165.9,72.2,359.2,426.4,-0.4,31.8,118.0,51.5,347.2,418.9,19.6,23.4,97.3,42.6,326.3,400.6
rin_data[79],-23.3,33.8,164.5,71.6,359.3,426.4,-0.4,32.3,118.4,51.9,347.0,418.9,20.3,23.1,96.6,42.3,326.3,400.6
rin_data[80],-23.4,33.8,164.4,71.5,359.3,426.4,1.0,31.6,116.9,51.0,346.8,418.9,19.1,23.6,97.0,42.4,326.2,400.6
rin_data[81],-27.1,36.5,167.7,73.1,358.6,426.4,1.1,31.2,116.7,50.9,347.2,418.9,19.6,23.5,96.7,42.3,326.2,400.6
rin_data[82],-24.4,34.3,165.0,71.8,359.2,426.4,1.9,31.0,116.1,50.7,347.1,418.9,19.4,23.8,97.1,42.5,326.0,400.6
rin_data[83],-25.1,34.9,165.8,72.1,358.9,426.4,-1.3,32.7,118.8,52.1,347.0,418.9,19.0,24.0,97.4,42.6,326.1,400.6
rin_data[84],-26.8,35.4,167.3,72.9,359.3,426.4,0.8,31.5,117.3,51.2,347.0,418.9,19.6,23.7,97.2,42.6,326.0,400.6
rin_data[85],-24.4,34.7,164.8,71.8,358.8,426.4,1.4,31.1,117.2,51.2,347.1,418.9,19.8,23.6,96.8,42.4,326.0,400.6
rin_data[86],-24.5,34.7,164.5,71.6,358.8,426.4,-2.0,32.8,119.9,52.6,347.1,418.9,19.9,23.9,96.6,42.3,325.8,400.6
rin_data[87],-25.1,35.1,165.5,72.1,358.7,426.4,2.4,30.8,115.6,50.5,347.1,418.9,18.7,24.4,97.5,42.6,325.7,400.6
rin_data[88],-23.4,34.2,163.4,71.0,358.7,426.4,-0.7,32.2,119.8,52.6,347.3,418.9,34.6,17.8,81.8,36.1,325.8,400.6
rin_data[89],-10.5,29.2,150.6,65.6,358.3,426.4,0.9,31.5,118.3,51.9,347.3,418.9,35.4,17.4,80.7,35.6,325.8,400.6
rin_data[90],-25.4,35.1,165.4,71.9,358.8,426.4,-0.0,31.9,118.4,51.9,347.3,418.9,18.8,24.3,97.3,42.6,325.8,400.6
rin_data[91],-27.9,37.0,168.0,73.2,358.2,426.4,0.5,31.6,117.9,51.5,347.2,418.9,19.5,23.8,96.8,42.3,326.0,400.6
rin_data[92],-28.9,37.3,167.5,72.9,358.3,426.4,-1.0,32.5,119.1,52.2,347.2,418.9,19.4,23.8,97.2,42.5,326.0,400.6
rin_data[93],-27.2,35.4,167.7,73.1,359.3,426.4,1.6,31.2,116.6,50.9,347.1,418.9,19.5,23.7,96.8,42.4,326.1,400.6
rin_data[94],-8.7,28.3,148.1,64.5,358.3,426.4,1.9,31.0,116.8,51.0,347.1,418.9,19.9,23.2,96.9,42.4,326.3,400.6
rin_data[95],-8.8,28.5,148.6,64.7,358.3,426.4,0.3,31.6,116.6,50.9,347.2,418.9,19.0,23.8,97.4,42.7,326.2,400.6
rin_data[96],-26.3,35.3,165.9,72.3,359.2,426.4,0.3,31.6,116.5,50.8,347.2,418.9,19.8,23.2,96.7,42.3,326.3,400.6
rin_data[97],-26.8,35.6,167.2,72.8,359.2,426.4,2.4,30.5,116.9,51.1,347.8,418.9,19.9,23.3,96.8,42.4,326.3,400.6
rin_data[98],-23.5,33.5,163.5,71.1,359.3,426.4,1.2,31.3,115.9,50.6,347.1,418.9,19.2,23.5,97.5,42.7,326.3,400.6
rin_data[99],-28.0,36.1,169.3,73.8,359.2,426.4,-0.4,31.8,117.2,50.7,347.2,418.9,20.1,23.0,97.0,42.5,326.4,400.6
rin_data[100],-25.8,35.0,166.8,72.7,359.3,426.4,1.9,30.7,116.9,51.1,347.8,418.9,20.2,22.9,96.7,42.3,326.4,400.6
rin_data[101],-30.5,37.1,170.6,74.4,359.1,426.4,-1.6,32.7,120.3,52.8,347.6,418.9,20.5,22.8,96.7,42.3,326.5,400.6
rin_data[102],-8.6,27.3,148.8,64.8,359.1,426.4,2.9,30.4,115.8,50.6,347.7,418.9,20.6,22.7,96.7,42.3,326.5,400.6
rin_data[103],-32.6,37.9,173.8,75.6,359.2,426.4,1.1,31.1,116.9,51.0,347.8,418.9,19.4,23.4,96.5,42.2,325.7,400.6
rin_data[104],-24.1,33.6,165.4,72.0,359.7,426.4,2.1,30.8,116.1,50.7,347.6,418.9,19.0,23.7,97.2,42.5,325.7,400.6
rin_data[105],-31.7,37.7,172.6,75.0,359.1,426.4,-3.2,33.0,139.8,61.3,347.3,418.9,19.5,23.5,96.6,42.3,325.7,400.6
rin_data[106],-32.6,38.4,173.8,75.5,358.9,426.4,-2.2,32.6,117.6,50.8,347.2,418.9,19.5,23.6,96.6,42.3,325.6,400.6
rin_data[107],-29.2,37.4,168.6,73.5,358.6,426.4,-1.8,32.7,119.8,52.1,347.7,418.9,19.3,23.6,96.9,42.4,325.7,400.6
rin_data[108],-25.5,34.4,166.2,72.3,359.6,426.4,3.3,30.1,115.7,50.5,347.8,418.9,19.2,23.8,96.8,42.4,325.6,400.6
rin_data[109],-30.0,37.7,169.9,74.1,358.6,426.4,1.6,30.5,134.4,58.8,347.3,418.9,19.0,23.9,96.6,42.3,325.5,400.6
rin_data[110],-13.5,29.5,154.5,67.5,359.5,426.4,-2.0,32.5,120.5,52.9,347.5,418.9,35.3,17.3,80.6,35.6,325.3,400.6
rin_data[111],-15.7,30.7,156.8,68.6,359.4,426.4,0.0,31.6,117.1,50.6,347.7,418.9,35.0,17.7,80.8,35.7,325.2,400.6
rin_data[112],3.2,22.8,137.6,60.3,359.2,426.4,2.0,30.6,115.7,50.5,347.8,418.9,19.4,23.8,96.6,42.3,325.4,400.6
rin_data[113],7.0,20.7,132.7,58.0,359.3,426.4,2.1,30.5,115.9,50.6,347.5,418.9,19.2,23.9,96.7,42.3,325.5,400.6
rin_data[114],-33.3,39.0,173.8,75.5,358.6,426.4,-1.4,32.6,119.1,51.8,347.2,418.9,18.8,24.4,96.6,42.3,325.2,400.6
rin_data[115],-8.9,28.3,148.9,64.8,358.6,426.4,0.8,31.2,116.9,51.0,347.5,418.9,32.8,18.6,82.4,35.8,325.2,400.6
rin_data[116],-10.2,27.7,150.9,65.8,359.7,426.4,-0.7,31.9,138.7,60.9,347.7,418.9,33.3,18.2,82.5,36.5,325.4,400.6
rin_data[117],1.6,23.9,138.6,60.8,359.0,426.4,-0.2,31.7,117.2,50.6,347.2,418.9,35.4,16.9,80.3,35.4,325.6,400.6
rin_data[118],-2.0,25.1,142.8,62.6,359.3,426.4,2.7,30.4,135.0,59.2,347.7,418.9,32.7,18.3,82.7,35.9,325.4,400.6
rin_data[119],5.8,21.3,136.2,59.7,359.7,426.4,-0.1,31.6,117.1,50.6,347.8,418.9,34.5,17.3,81.7,36.0,325.6,400.6
rin_data[120],-0.8,25.0,140.3,61.6,358.9,426.4,0.8,31.3,136.1,59.7,347.2,418.9,34.9,17.2,80.8,35.6,325.6,400.6
rin_data[121],4.1,21.8,137.1,60.0,359.7,426.4,-1.5,32.7,118.8,51.7,347.2,418.9,32.5,18.1,82.7,36.0,325.7,400.6
rin_data[122],8.9,19.5,132.6,57.9,359.7,426.4,-1.5,32.5,139.3,61.2,347.2,418.9,18.1,23.9,97.9,42.9,325.9,400.6
rin_data[123],5.3,22.1,134.0,58.6,359.1,426.4,-1.6,32.3,138.2,60.5,347.2,418.9,18.7,23.4,114.5,50.8,325.9,400.6
rin_data[124],-0.3,24.6,140.1,61.5,359.1,426.4,3.0,30.2,133.7,58.6,347.3,418.9,18.0,24.0,97.9,42.9,325.9,400.6
rin_data[125],-1.2,24.6,141.2,61.9,359.3,426.4,-0.6,31.7,117.2,50.6,347.4,418.9,19.3,23.3,96.7,42.3,325.9,400.6
rin_data[126],-4.6,26.7,143.8,63.1,359.2,426.4,-1.6,32.3,117.3,50.7,347.4,418.9,33.9,17.3,81.5,35.4,325.8,400.6
rin_data[127],5.0,21.7,135.3,59.2,359.5,426.4,0.6,31.3,136.1,59.7,347.3,418.9,34.2,17.0,81.9,35.6,325.9,400.6
rin_valid,20.0,22.0,74.1,37.6,356.6,426.4,16.0,25.2,81.1,27.8,343.9,418.9,19.6,24.8,62.2,29.9,322.7,400.6
