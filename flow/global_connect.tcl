# buffers added by placement and repair come without supply connections
global_connect
