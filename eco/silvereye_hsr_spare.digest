1119df25e68ca4f304e402381cdadf52dff0a5bf44c8d94bf5c9018cadf127ad  build/silvereye_hsr_spare/final/final.def
0034eaab7c9f9697f8e89dc55788c841e3a4a753afc1d4402dd822581778a913  build/silvereye_hsr_spare/final/final.gds
79e7e3423924eafb5a685b4329c86ebfbcfe97feccb1fa467049f5f062b7b336  build/silvereye_hsr_spare/final/final.v
cd5b6da6d0435484738e7b3388b7a9c2461015e5816ba01a6131bb8cb8397e8f  build/silvereye_hsr_spare/synth/synth.v
