# bad_signal_layer.def : one net routed on TopMetal1, for signal_layers.py
VERSION 5.8 ;
DESIGN bad_signal_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - low ( a X ) ( b A )
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) Via2_YX
      NEW Metal3 ( 5000 1000 ) ( * 8000 ) ;
    - high ( c X ) ( d A )
      + ROUTED Metal5 ( 1000 9000 ) ( 5000 * ) TopVia1EWNS
      NEW TopMetal1 ( 5000 9000 ) ( * 20000 ) ;
END NETS
END DESIGN
