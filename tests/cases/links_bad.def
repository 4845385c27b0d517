VERSION 5.8 ;
DESIGN links_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 0 ;
END NETS
END DESIGN
