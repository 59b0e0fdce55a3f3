# buffers added since the grid was built join the supplies
global_connect
