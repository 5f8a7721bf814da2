7b59806ff4497a2f6d492519ab074c40d0fa383b7cfb739b18d6bb3e8ab758c4  build/ekf_engine_1ghz/final.def
