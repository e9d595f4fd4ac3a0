f037b6e6a99d82965caef1f08688dbf3323d4a3953bf4f8fa4603f09b0e6cb62  build/flow/final/sagaing_pre.def
077177d3405439fde6215a1e9f61a54389d6d65ec1302b88da5afce6223ccfb9  build/flow/final/sagaing_pre.gds
