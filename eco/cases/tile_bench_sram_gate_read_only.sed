# The SRAM's clock gate opened by reads alone, so that writes are lost
s/^\(        \.enable    \)(access),/\1(read),/
