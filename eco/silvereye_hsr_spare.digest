b00a13fc98a6edfb38404db5d03640bc53476a5cddd7983f4045105c546b1380  build/silvereye_hsr_spare/final/final.def
bf0dd2e339b596e192c256a0a14c65be17ca7986c162cd9addf053f67a58bed5  build/silvereye_hsr_spare/final/final.gds
d8c50f0c78982267656db99f28ae89676c924467c75b9bbe6331c00983e8d963  build/silvereye_hsr_spare/final/final.v
01073cb335df5cf799bc5f924d2c707e5ae001ab2e58f4edc0b5a90707ec1544  build/silvereye_hsr_spare/synth/synth.v
